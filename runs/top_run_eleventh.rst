.. ===========================================================================
.. top_run_eleventh.rst : runs 38 to 41, both levels rebuilt in phases
.. ===========================================================================

=========================
Both Levels, Eleventh Run
=========================

1. Cause and Fix
================

The build folder was lost with its machine, so both levels were built
again from synthesis, on a machine about twice as fast as the tenth run's.
The build was the rehearsal of the clean-checkout ``make signoff``, with
the flow changed in five ways before it started.

- ``scan_en`` was held by case analysis in every sign-off mode, so its
  tree to the SE pins, the clock gates' test enables and the tiles' pins
  was timed nowhere. The shift mode of both levels now leaves it free with
  its port budget, at the 100 MHz test clock. The flow checks its hold
  from the same budget (the tile's zero minimum delay and the top's hold
  false path are gone), and the timing views are written without a
  ``scan_en`` exception, so that their arcs carry its checks to the top.
- The tile's ECO stage added three port buffers (``ring_en``,
  ``ring_out``, ``scan_out[1]``) on the routed database, and its detailed
  route swept the whole die again (1,655 s in the tile's record). The
  buffers now go in at the end of the tree stage, and the ECO stage finds
  no bare port and writes the database unchanged.
- Stages are reused by a content signature of their inputs
  (``scripts/stage_signature.sh``), and each level's thread count is pinned
  in the ``Makefile`` (tile 8, top 12) and printed on the first line of
  each stage log.
- Every project check reads the routed database after the ECO, or its
  netlist, and ``make signoff`` runs in phases: the tile's sign-off run
  beside the top's back end, then the top's beside flat timing and the
  checks.
- The tile's netlist leaves out taps, fill and decap, as the top's does.

2. Run
======

The rehearsal ran as ``make tile-final tile-views-final``, ``make -j2
signoff-levels``, ``make -j4 signoff-checks`` and ``make -j2 signoff-bad``
followed by ``make handoff``, all with ``SIGNOFF_ARGS=--record``, at the
flow of ``3d459af`` (commit ``72992bc`` adds only the ``scan_en`` report
of flat timing). It is not the release run. The tile's first pass through
its tree stage ran before the port buffers moved there; its database up to
the legal placement was kept and its files' dates set after the signatures
were first taken, and the tile ran again from the tree stage. The top ran
from synthesis with no such step.

The stages read as listed below. Slack is the flow's own at SS (setup)
and FF (hold), and the peak is the resident memory of the stage.

=====================  =========  ========  ======================================================
Stage                  Time       Peak      Result
=====================  =========  ========  ======================================================
tile, placement        117 s      0.8 GB    floorplan to legal placement, seven stages
tile, tree             110 s      1.2 GB    +115.4 ps and +18.7 ps; 3 port buffers
tile, route            1,196 s    12.5 GB   0 violations after eight iterations (9,921 at the first)
tile, ECO              13 s       0.8 GB    no bare port, nothing routed
tile, finish           67 s       1.3 GB    +103.4 ps and +16.2 ps
tile, views            20 s each  0.8 GB    one session a corner
tile, sign-off         1,587 s    -         ``-j 3``, beside the top's stages
top, placement         338 s      2.4 GB    floorplan 7 s, grid 126 s, global 159 s, repair 31 s,
                                            legal 14 s
top, tree              450 s      2.6 GB    +11.9 ps and +8.3 ps after repair
top, global route      1,584 s    3.1 GB    no overflow; -31.3 ps and -26.6 ps once lifted,
                                            +10.2 ps and +14.7 ps after repair
top, detailed route    5,970 s    28.2 GB   0 violations in the 20th iteration
top, ECO               139 s      2.7 GB    62 flavour swaps
top, finish            148 s      3.4 GB    +5.6 ps and +8.9 ps
top, sign-off          2,396 s    -         ``-j 8``, ``drc`` the last check
=====================  =========  ========  ======================================================

The tile took 24 min from its tree stage to its views. The phase of the
tile's sign-off run and the top's back end took 144 min, and the phase of
the top's sign-off run, flat timing and the checks 40 min.

3. Detailed Route
=================

The detailed router's violations by iteration are listed below, against
the tenth run's at 14 threads on the slower machine.

=========  =======  =======  ======  =====  ====  ====  ====  ===  ===  =========
Run        0        1        2       3      4     5     6     7    8    9 to 20
=========  =======  =======  ======  =====  ====  ====  ====  ===  ===  =========
tenth      42,928   11,730   9,518   668    84    30    30    0    -    -
eleventh   42,403   11,304   8,368   580    90    29    13    11   11   1, then 0
=========  =======  =======  ======  =====  ====  ====  ====  ===  ===  =========

The eleventh run held one violation from its 9th to its 19th iteration and
reached 0 in its 20th (an earlier copy of this table gave 13, 1 and 0 for
the 6th to 8th).

The first iteration's markers lie mostly on M2 (24,741 of 42,403, of
which 11,751 are end-of-line keep-outs and 5,372 shorts)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2757      0    681      0    482      0     16
   Metal Spacing       72   1148      0   2355      0    748      0     95
   Recheck             11   3713      0   2454      0   1003      0    128
   Short                0   5372    187   1939     44   1084     26    195
   eolKeepOut           0  11751      0   2202      0   2455      0    123

``scripts/drc_regions.py`` placed the 11,304 markers left after the
second iteration by region: 10,654 lie in the spine between the tile
rows, 309 in the SRAM pin channels, 154 beside the SRAMs, 43 at the
tiles' edges and 144 elsewhere. The count therefore comes from the density of the top's own
cells in the spine, and not from the tile abstract's pins or the SRAM
channels. The global router's demand there is highest on M2, which the
cells' pin access also needs, while M5 to M7 carry 10, 12 and 2% of
their resources.

4. Sign-Off and Checks
======================

The tile's whole sign-off run (``build/so_tile``) and the top's
(``build/so_top``) read::

   SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``goals`` (the die outlines) passed at both levels. ``record`` was not
applicable, because both runs wrote their figures to ``runs/signoff.csv``.
The top's ``slack`` check passed all 54 items, as in the tenth run, and
now times ``scan_en`` in the shift mode, which added 7,811 timed endpoints
at the top. Its figures are listed below with the tenth run's.

==============================  ===============  ===============
Figure                          Tenth (run 37)   Eleventh (41)
==============================  ===============  ===============
top setup slack, SS             +5.010 ps        +5.619 ps
top hold slack, FF              +8.750 ps        +8.853 ps
top shift setup slack, SS       -                +211.9 ps
top timed endpoints             51,621           59,432
tile setup slack, SS            +93.3 ps         +103.4 ps
tile hold slack, FF             +16.9 ps         +16.3 ps
tile timed endpoints            23,754           27,680
top power                       168.1 mW         168.0 mW
top static IR drop              1.42%            1.42% (9.9 mV)
top wire length                 678,133 um       676,135 um
==============================  ===============  ===============

Flat timing through the eight tiles passed at both corners, +5.6 ps setup
at SS and +8.9 ps hold at FF. Its shift mode read the paths from
``scan_en`` at +5,036.4 ps setup at SS (``u_tile7/u_ring/tree_config[420]``)
and +37.8 ps hold at FF (``u_readout/u_hold_fifo/g_entry[1].entry_bits[159]``).
The latency report read every tile's registers at most 556.9 ps and the
top's at most 554.0 ps at SS, with a spread of 64.1 ps; 7 of the top's
1,842 hold buffers sit at tile pins. Every project check passed on the
routed databases, the top floorplan check with 30 items, and every bad
input failed. The gate-level workload runs of the sign-off command on the
final top netlist printed ``cycles_per_crossing`` 28,
``triplets_per_crossing`` 220, ``latency_cycles`` 62 and
``max_latency_cycles`` 62.

5. Global-Route Trial on M2
===========================

Section 3 puts the detailed router's violations on M2 in the spine. The
global router's layer adjustment was 0.25 on every layer, so it filled M2
up to three quarters of its tracks, which the cells' pin access also
needs. Two trials kept half of M2 from the global router
(``set_global_routing_layer_adjustment M2 0.5``), each against the same
database with the flow's setting, and ran the detailed router's first
iteration only. The tile's trial ran on the tile's tree-stage database
without the repair, at 2 threads; the top's ran the whole global-route
stage script at 3 threads and the first iteration at 7.

=====================================  ================  ================
Figure                                 M2 at 0.25        M2 at 0.5
=====================================  ================  ================
tile, first iteration violations       9,551             8,313
tile, of them on M2                    6,392             5,369
tile, first iteration time             18.4 min          16.6 min
top, global-route M2 demand            314,088           235,245
top, global route after repair         +10.2 ps, +14.7   +10.1 ps, +13.4
top, first iteration violations        42,403            32,827
top, of them on M2                     24,741            17,468
top, first iteration CPU time          3 h 38 min        2 h 56 min
=====================================  ================  ================

Both global routes ended without overflow, and the top's slack after
repair stayed within 1.3 ps. The top's first iteration lost 23% of its
violations and 19% of its CPU time. The top's global route now keeps half
of M2 (``groute_m2_adjustment`` in ``flow/top/settings.tcl``). The tile
keeps 0.25, because its route is a fifth of the top's and its signed-off
layout stands. The change follows this run, so the release run is the
first to route the whole top with it, and its detailed route time is not
measured yet. The trial scripts were written for the trial and are not
kept; the region count is ``scripts/drc_regions.py``.

6. Noted
========

- The top's ``scan_en`` tree is a chain of about 45 buffers, and reaches
  ``u_tile7`` 3.7 ns after the port at SS. It meets the 10 ns test clock
  with 5 ns to spare. The release run, whose placement equals this run's,
  shows that the placement's repair builds the chain, not the global
  route's (Minicoy-TTAG Integration Notes, section 6.2).
- The detailed route is still most of the run (5,970 s), and the change
  of section 5 is not yet measured over a whole route.
- These figures come from a build run in phases over one build folder,
  not from one ``make signoff`` in a clean checkout.
