.. ===========================================================================
.. top_run_sixteenth.rst : top clock spread rebalanced, release run 1.0.3
.. ===========================================================================

==============================================
Top Clock Spread Rebalanced, Release 1.0.3
==============================================

1. Cause
========

Run 59's routed top missed the clock spread through the hierarchy: 106.0
ps at SS against 100 ps (``make top-latency``). ``scripts/latency_ends.tcl``
and the expanded clock paths of both ends showed two causes, each enough
on its own to keep the spread over 99 ps.

The late end was six synchronously reset valid flags at 578.4 to 579.1
ps. They share one leaf of the register tree at the east tap, which the
tree builder had left at about 414 ps on placement parasitics against a
leaf target of 593.5 ps. ``balance_leaves`` gave it a chain of 11 delay
buffers, one for each 16 ps (``leaf_delay_step``) of the gap, but each
buffer added 19.6 ps (the median of all 1,719 chain buffers of run 57's
tree stage on placement parasitics, 18.5 to 34.0 ps). Every chain
overshot its gap by about a fifth: after the first round the leaves
spanned 580.3 to 630.6 ps against a target of 593.5 ps, and no later round
can take a delay back. On the routed top the chain put those flags 14 ps
after the next register and 6.6 ps after the tiles' latest.

The early end was the six readout macros' clock pins, at 473.1 to 486.4
ps against 498.8 ps for the earliest top register. Each macro hangs on a
copy of a leaf buffer that is fed one level above the leaf, which on
routing comes out 75 to 84 ps earlier than on placement parasitics, where
the registers move by about 50 ps. Their slacks left room to move them:
on run 59 the worst hold slack at a macro input was +35.0 ps at FF, and
the worst setup slack of a path from a macro +96.6 ps at SS.

2. Fix
======

Commit ``34677a6`` changes the tree stage only.

* ``leaf_delay_step`` is 19.5 ps, the measured delay of one chain buffer,
  so that a chain stays at or below its gap and the next round adds the
  last buffer where more than ``leaf_tolerance`` (8 ps) is left.
* ``balance_rams`` (``flow/top/balance_leaves.tcl``) runs after the leaf
  balance and gives each macro's clock buffer a chain of the same delay
  buffers in front of its input when its pin arrives more than 8 ps before
  ``ram_clock_lead`` (15 ps) ahead of the leaf target, one buffer for each
  19.5 ps of that gap, rounded.

The placement before the tree is unchanged: run 60's ``3_3_placed.odb``
has the same SHA-256 as run 59's (``6c67058c50c6e326...``).

3. Tree Stage and Global Route (Runs 60 and 61)
===============================================

Runs 60 and 61 rebuilt the top's stages from the floorplan to the global
route in the working build folder, from run 59's tile and synthesis, at
12 threads (``runs/ttag_top_tree_run60.txt``).

==================================================  ================  ================
Figure                                              Runs 57 and 58    Runs 60 and 61
==================================================  ================  ================
delay buffers added to leaves (rounds)              1,676 + 43        1,368 + 226
leaves after balancing                              585.6 to 630.6    585.5 to 611.1
                                                    ps                ps
macro clock buffers delayed                         -                 4 (one buffer
                                                                      each)
tree stage after repair, setup SS / hold FF         +11.0 / +8.9 ps   +10.9 / +8.3 ps
global route before repair, setup SS / hold FF      -40.1 / -28.7 ps  -37.8 / -25.8 ps
global route after repair, setup SS / hold FF       +10.2 / +15.0 ps  +10.1 / +15.0 ps
global route overflow                               0                 0
==================================================  ================  ================

On the tree stage's database and placement parasitics, every register
and macro clock pin spanned 563.4 to 616.9 ps at SS (53.5 ps), against
548.5 to 629.8 ps (81.3 ps) on run 57's. Tiles 3 and 7 took two centring
buffers each and tiles 1 and 5 one, and tile 0 none, where it took one in
run 57 and arrived late by 14.7 ps. The spread on placement parasitics
does not stand for the routed one: on run 59 it grew from 81.3 to 106.0
ps through routing, mostly at the macros.

4. Release Run (Runs 62 to 65)
==============================

Release 1.0.3 is commit ``e505949``: ``34677a6`` with the clock spread's
row taken out of ``signoff/pending``, so that nothing was open. One
``/usr/bin/time -v make signoff SIGNOFF_ARGS=--release`` ran from a clean
clone of it into an empty build folder, with no other run on the machine,
and ended with exit status 0 after 3 h 39 min, with no process above 28.2
GB (``runs/make_signoff_run65.txt``). Run 62 is the tile, and runs 63 to 65
are the top's tree stage, global route and GDS. Its verdicts were
(``runs/ttag_top_signoff_run65.txt``)::

   SIGNOFF PASS ttag_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels against run 59's figures in
``runs/signoff.csv``, which the release did not rewrite. Every project
check passed, every bad input failed, the hand-off was written, the LEF
check passed and rejected its three broken copies, and the hand-off SDC
check read ``PASS handoff_sdc_check: 8 levels and modes agree`` and failed
on its two bad inputs. The clock spread check read::

   Corner        Top min      Top max     Tile min     Tile max  Spread (ps)
   slow            510.1        567.1        515.8        564.0         57.1
   typical         402.7        455.8        404.0        444.2         53.1
   fast            336.6        392.1        339.3        376.5         55.5
   [INFO FLW-0060] every tile latency within 590.0 ps, and the spread within 100.0 ps

The tile's databases, the routed netlist included, equal run 56's and
release 1.0.2's. The top's databases up to the global route equal runs 60
and 61 (``4_cts.odb`` ``0ef42fd95ebf72b7...``, ``5_1_groute.odb``
``bd71355bebff3938...``), so the rebalanced tree stage and the global
route repeat. ``runs/ttag_databases.txt`` holds every sum.

==================================================  ================  ================
Figure                                              Runs 57 to 59     Runs 63 to 65
==================================================  ================  ================
tree stage, mirrored cells                          25,907            25,928
tree stage after repair, setup SS / hold FF         +11.0 / +8.9 ps   +10.9 / +8.3 ps
global route after repair, setup SS / hold FF       +10.2 / +15.0 ps  +10.1 / +15.0 ps
detailed route, violations after iteration 0        35,106            34,568
detailed route, first iteration with 0              5th               9th
detailed route, time and peak                       4,452 s, 28.5 GB  4,961 s, 28.2 GB
ECO swaps                                           16                38
sign-off setup SS / hold FF                         +5.022 / +3.344   +5.491 / +6.641
                                                    ps                ps
flat timing setup SS / hold FF                      +5.0 / +3.3 ps    +5.5 / +6.6 ps
``scan_en`` in shift, setup SS / hold FF, flat      +5,208.4 / +82.1  +5,186.3 / +51.1
                                                    ps                ps
routed cells, standard-cell area                    61,395, 8,415     61,316, 8,413
                                                    um2               um2
wire length                                         702,542 um        704,374 um
power                                               168.3 mW          168.2 mW
IR drop, top grid                                   1.42%             1.42% (9.94 mV)
clock spread through the hierarchy, SS / TT / FF    106.0 / 65.5 /    57.1 / 53.1 /
                                                    46.5 ps           55.5 ps
latest register, top / tiles, SS                    579.1 / 572.5 ps  567.1 / 564.0 ps
==================================================  ================  ================

The router's violations after each iteration were 34,568, 8,798, 7,145,
334, 18, 2, 1, 1 and 0. ``scripts/latency_ends.tcl`` on the routed top
(``runs/ttag_top_latency_ends_run65.txt``, with runs 57 and 60 on
placement parasitics) puts the two macros without a delay buffer first,
at 510.1 and 511.2 ps, and the readout's hold FIFO last, at 566.2 ps. The
macros came out 53 ps earlier than on placement parasitics, not 75 to 84
ps as in run 59. The flat hold margin of ``scan_en`` in the shift mode
fell from +82.1 to +51.1 ps at FF and still passes.

``make top-image`` drew the routed picture (``runs/ttag_top_route.png``)
in the release clone after the run.

5. Not Done
===========

``doc/integration.rst`` keeps run 45's figures in its tables (file sizes,
pin joins, latency, boundary and flat timing) and names release 1.0.3 and
its records in its introduction. The release's own figures are in the
records above and in ``runs/ttag_handoff_manifest.txt``,
``runs/ttag_top_clock_latency.txt`` and ``runs/ttag_top_boundary_hold.txt``.

``ram_clock_lead`` rests on one routed layout: the macros' shift from
placement to routed parasitics was 75 to 84 ps in run 59 and 53 ps in run
65, so a later layout should read the spread again after routing, as
``make top-latency`` does in every ``make signoff``.
