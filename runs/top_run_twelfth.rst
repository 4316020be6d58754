.. ===========================================================================
.. top_run_twelfth.rst : release run, runs 42 to 45
.. ===========================================================================

=========================
Both Levels, Release Run
=========================

1. Cause and Fix
================

The design counts as signed off only when one ``make signoff`` from a
clean checkout gives SIGNOFF PASS at both levels and the project's checks
pass. The eleventh run had made every part of it, but in phases over one
build folder. The release run is that one invocation, at commit
``1c613b6``.

Its flow differs from the eleventh run's (``3d459af``) in two ways. The
top's global route keeps half of M2 for pin access
(``groute_m2_adjustment`` 0.5 in ``flow/top/settings.tcl``, section 5 of
the eleventh run's record), and flat timing reports the worst paths from
``scan_en`` in the shift mode. The tile's flow is unchanged, so the run
wrote new figures with ``SIGNOFF_ARGS=--record``.

2. Run
======

The run was started in a new clone of ``1c613b6`` whose ``build`` folder
was a link to a new, empty folder, as::

   /usr/bin/time -v make signoff SIGNOFF_ARGS=--record

It ended with exit status 0 after 3 h 06 min 48 s, and no process took
more than 27.6 GB (the top's detailed route). The phases took the times
below, read from the dates of each phase's last file.

========================================================  =========
Phase                                                     Time
========================================================  =========
synthesis of the tile, tile to its final views            23 min
tile's sign-off run beside the top's synthesis and back   117 min
end
top's sign-off run beside flat timing and the checks      40 min
bad inputs and hand-off                                    7 min
========================================================  =========

The stages read as listed below, against the eleventh run's. Slack is the
flow's own at SS (setup) and FF (hold). The full list of stage times and
peaks is in ``runs/make_signoff_run45.txt``.

=====================  ===========  ===========  ========  ===========================================
Stage                  Eleventh     Release      Peak      Result of the release run
=====================  ===========  ===========  ========  ===========================================
tile, placement        117 s        111 s        0.7 GB    database equal to run 38's
tile, tree             110 s        83 s         1.1 GB    database equal to run 38's
tile, route            1,196 s      1,015 s      11.8 GB   0 violations, as run 38
tile, finish           67 s         50 s         1.3 GB    +103.4 ps and +16.3 ps
tile, sign-off         1,587 s      1,508 s      -         ``-j 3``, beside the top's stages
top, placement         338 s        245 s        2.2 GB    database equal to run 41's
top, tree              450 s        423 s        2.4 GB    database equal to run 41's, +11.9 ps and
                                                           +8.3 ps
top, global route      1,584 s      1,063 s      3.0 GB    no overflow, +10.1 ps and +13.4 ps after
                                                           repair
top, detailed route    5,970 s      4,951 s      27.6 GB   0 violations
top, ECO               139 s        112 s        2.5 GB    43 flavour swaps
top, finish            148 s        125 s        3.2 GB    +5.8 ps and +6.0 ps
top, sign-off          2,396 s      2,379 s      -         ``-j 8``, ``drc`` the last check
=====================  ===========  ===========  ========  ===========================================

The tile's final database and netlist are equal, byte for byte, to run
38's, and the top's legal placement and tree databases to run 41's, so
the pinned thread counts rebuild the same layout from a clean checkout on
this machine. A repeat on another machine of the same kind gave another
top from the global route on (Top Rebuild Repeatability, Release 1.0.1).
The stages up to the tree ran faster than in the eleventh run, which ran
its phases beside other work on the same machine.

3. Detailed Route
=================

The detailed router's violations after each iteration are listed below,
against the eleventh run's.

=========  =======  =======  ======  ===  ===  ===  ===  ===  ===  =========
Run        0        1        2       3    4    5    6    7    8    9 to 20
=========  =======  =======  ======  ===  ===  ===  ===  ===  ===  =========
eleventh   42,403   11,304   8,368   580  90   29   13   11   11   1, then 0
release    32,827   8,779    6,892   453  39   17   16   16   0    -
=========  =======  =======  ======  ===  ===  ===  ===  ===  ===  =========

The eleventh run held one violation from its 9th to its 19th iteration
and reached 0 in its 20th. The release run reached 0 in its 8th. Its
first iteration holds 17,468 violations on M2 against 24,741, as the
trial of the eleventh run's section 5 predicted::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1845      0    462      0    435      0     22
   Metal Spacing       90    692      0   1898      0    931      0     66
   Recheck             13   3642      0   2272      0   1076      0    140
   Short                0   2600    104   1476     31   1197     26    173
   eolKeepOut           0   8688      0   1448      0   2147      0    141

The first iteration took 21 min 53 s and 3 h 54 min of CPU time, against
19 min 50 s and 3 h 38 min, so the trial's 19% saving in that iteration
did not hold over the whole die. The later iterations had less to repair,
and the stage took 4,951 s against 5,970 s. The routed top has 672,786 um
of wire against 676,135 um, with 144,794 um on M2 against 174,729 um and
743,741 vias against 787,755.

4. Sign-Off and Checks
======================

The tile's whole sign-off run (``build/so_tile``) and the top's
(``build/so_top``) read::

   SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``goals`` (the die outlines) passed at both levels. ``record`` was not
applicable, because both runs wrote their figures to ``runs/signoff.csv``.
The figures are listed below with the eleventh run's.

==============================  ===============  ===============
Figure                          Eleventh (41)    Release (45)
==============================  ===============  ===============
top setup slack, SS             +5.619 ps        +5.814 ps
top hold slack, FF              +8.853 ps        +6.028 ps
top shift setup slack, SS       +211.9 ps        +215.2 ps
top routed cells                59,339           58,027
top SLVT share                  22.7%            23.1%
top power                       168.0 mW         167.9 mW
top static IR drop, VSS         1.42% (9.9 mV)   1.41% (9.9 mV)
top wire length                 676,135 um       672,786 um
top hold buffers                1,842            1,609
tile setup slack, SS            +103.4 ps        +103.4 ps
tile hold slack, FF             +16.3 ps         +16.3 ps
==============================  ===============  ===============

Flat timing through the eight tiles passed at both corners, +5.8 ps setup
at SS and +6.0 ps hold at FF. Its shift mode read the paths from
``scan_en`` at +5,055.5 ps setup at SS and +44.2 ps hold at FF. The
latency report read every tile's registers at most 559.8 ps and the top's
at most 557.4 ps at SS, with a spread of 76.6 ps (51.1 at TT, 40.3 at FF)
against 100 ps. Seven of the top's 1,609 hold buffers sit at tile pins.

Every project check passed on the final databases, and every bad input
failed, as the verdict lines of ``runs/make_signoff_run45.txt`` show. The
workload runs of the top's sign-off run gave 28 cycles and 220 triplets
per crossing and a latency of 62 cycles (``latency_cycles`` and
``max_latency_cycles``), on the RTL and in all four gate-level runs on
the final netlist.

5. Noted
========

- The top's hold slack at FF fell from +8.853 ps to +6.028 ps with the
  new route, and the spread at SS rose from 64.1 to 76.6 ps. Both still
  pass, with less margin than in the eleventh run.
- ``coverage`` at the top reads 99.67% of lines and 99.48% of branches.
  ``rtl/top/readout.sv`` lines 83 and 84 are not reached. The tile reads
  100% of both.
- ``mutants`` passes at both levels, with survivors that no test of the
  testbench catches: four of 30 at the top (and two of 20 in the control
  set), one of 30 at the tile (and three of 20 in the control set). They
  are listed in the verdict lines of ``runs/ttag_top_signoff_run45.txt``.
- ``drc`` ran the deck on 224 of the top's 1,120 windows and 36 of the
  tile's 77, and does not judge 377,956 and 21,064 markers in rules that
  stock blocks break too.
