.. ===========================================================================
.. top_run_second.rst : top runs 10 to 14 and 18, first routed top
.. ===========================================================================

===================================
Top Back End, First and Second Runs
===================================

1. Runs
=======

The first back-end run (runs 10 and 11) placed the top with the readout
re-pipelined and built its tree on views written from the tile's post-tree
database. It stopped at the start of detailed routing. The second (runs 12
to 14) restarted from the first's placed database with the routed tile's
final views and the tile centring of section 3.1, and went to GDS. Run 18
is run 14's routed database taken through the new ECO stage, finish and
GDS.

2. First Run
============

2.1 Tile views
--------------

The tile's placement views carry the unbuffered clock net on the clock pin
(``capacitance : 1114.6354``) and no internal insertion. The tree builder
then drove eight such pins from one leaf, and the registers came 2.8 to
3.3 ns late::

   3     1122.9  992.1   73.2 1207.0 ^ clkbuf_leaf_6_clk/Y (BUFx16f_ASAP7_75t_L)

The first run therefore used views written from the tile's post-tree
database with its tree propagated (``TILE_VIEWS``, clk 6.5 fF, insertion
131 to 164 ps at SS). The second run uses the final views, written from
the routed tile and its extraction, with 124 to 162 ps of insertion.

2.2 Reset to the tiles
----------------------

The first repair after the tree stopped for more than 15 minutes on one
path. An INVx4 in ``u_reset_ctrl`` drove the eight tiles' ``rst_n`` over
about 450 um of wire with 2 ns of slew, which placement repair never saw,
because a tile's input has no slew limit::

      8  110.4   83.3   42.8  671.3 ^ u_reset_ctrl/_7_/Y (INVx4_ASAP7_75t_SL)
               2018.5  674.9 1346.2 ^ u_tile7/rst_n (ttag_tile)
   -145.0   slack (VIOLATED)

Repair at placement and after the tree now also cuts nets longer than
200 um. Setup after the tree then went from -59.7 ps to +10.3 ps at SS.

2.3 Scan enable
---------------

With the flow SDC's false path from ``scan_en``, global placement stopped
on ``check_setup`` (7,805 unconstrained endpoints, every SE pin). The flow
SDC then bounded those paths by 8 ns and cut only their hold.

2.4 Hold repair
---------------

After the tree, 6,992 endpoints missed hold by up to 88 ps, most of them
scan hops, the L1A inputs and the SRAM data inputs. Hold repair re-times
the design for every buffer it tries, so its first pass took about 40
minutes and inserted 9,122 buffers (+1.4% of the area).

3. Second Run
=============

3.1 Tile centring and gated branches
------------------------------------

The tree builder aims each tile's clock pin at the top registers' latency
less the view's longest insertion. With the final views, whose shortest
insertion is 38 ps below the longest, the middle of each tile's registers
came 26.7 to 42.8 ps before the top registers' median of 528.7 ps.
``flow/top/centre_tiles.tcl`` now puts a BUFx4f in front of each tile's
clock pin, one round at a time, until the middle of its registers lies
within 8 ps of the median. Two rounds gave -6.9 to +2.8 ps, the spread
over the hierarchy at ``4_cts`` fell from 103.4 to 84.5 ps (87.5 ps at
``5_1_groute``, placement estimates), and hold repair needed 925 fewer
buffers.

The builder balances the branches behind the 37 clock gates only coarsely.
The registers behind the centre merge's output gate are clocked at 595 ps
at SS on global-route parasitics, against 482 ps for the ``u_pair_select``
registers they feed, which sets the worst setup path of the run.
``-balance_levels`` changed no latency.

3.2 Timing by stage
-------------------

The second run's timing by stage is listed below, with the flow's SDC,
ideal clocks before the tree, placement estimates up to ``4_cts`` and
global-route estimates after it.

=====================  ===========  ===========  ===========  ===========
Stage                  SS setup     SS hold      FF setup     FF hold
=====================  ===========  ===========  ===========  ===========
``3_3_placed`` (SS)    +2.1 ps      not timed    not timed    not timed
tree, ideal budgets    -403.7 ps    -551.8 ps    -111.5 ps    -400.4 ps
tree, budgets again    -77.4 ps     -91.7 ps     +224.1 ps    -86.1 ps
``4_cts`` repaired     +9.3 ps      +25.7 ps     +233.7 ps    +9.2 ps
global route           -30.1 ps     +9.8 ps      +223.0 ps    -30.9 ps
``5_1_groute``         -12.5 ps     +38.4 ps     +223.3 ps    +9.0 ps
=====================  ===========  ===========  ===========  ===========

Hold repair in ``4_cts`` inserted 8,197 buffers for 6,728 endpoints.
Global routing from M2 to M7 ends with no overflow::

   M2             1215710        322913           26.56%             0 /  0 /  0
   M7              783691         22400            2.86%             0 /  0 /  0
   Total          6630128       1183123           17.84%             0 /  0 /  0

3.3 Detailed routing and finish
-------------------------------

Detailed routing at ``-threads 10`` ran at up to 31.8 GB and ended clean
after five iterations (30,066, 7,308, 5,608, 368 and 0 violations) in
2 h 32 min, with no antenna violation. The finish stage places fill of
both flavours, since LVT fill alone stopped on ``DPL-0050 No fillers found
for SLVTN``, and reads::

   final      slow  setup WNS   -30.6 ps  TNS     -785.8 ps  hold WNS    16.0 ps  TNS        0.0 ps
   final      fast  setup WNS   215.9 ps  TNS        0.0 ps  hold WNS    -3.0 ps  TNS       -5.9 ps

Setup came out 18 ps worse than at global route.

3.4 Flat timing
---------------

``scripts/flat_timing.tcl`` times the top with the tiles' netlists and
parasitics in all eight copies. On ``5_1_groute`` with development inputs
(placement estimates for the top's wires) it reads ``DEV``, and on the
routed top ``make flat-timing`` (33 min a corner at 4.4 GB) reads::

   FAIL flat_timing slow: negative slack in func setup -31.8 ps, ring setup -31.8 ps
   FAIL flat_timing fast: negative slack in func hold -3.0 ps, ring hold -3.0 ps

At global route one hold path crossing a tile pin on the ring clock missed
by 3.7 ps where the views met +9.0 ps, so the tile's view hides about
13 ps on that path. On the routed top that path meets hold, and the worst
across a tile pin is a candidate output into the merge's input list
(-1.4 ps). 333 of the top's 11,959 hold buffers sat at tile pins at global
route (``scripts/boundary_hold.py``).

3.5 Sign-off run
----------------

The first whole sign-off run (``-j 12``) was ended by the out-of-memory
killer after 26 of 34 checks, while flat timing ran beside it. It found
the two constant outputs ``trig_out_data[0]`` and ``[1]``, the
specification's zero field, which are now listed under ``[[allow]]``.

A second whole run alone on the machine (``-j 6``, ``build/so_top_r2``,
2 h 14 min, ``runs/ttag_top_signoff_run14.txt``) is the top's first
complete sign-off run::

   SIGNOFF FAIL ttag_top (not signed off): 22 passed; failed: drc; open: macros, routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``ir`` passed at 1.38% (9.7 mV). LVS found 7 shorts between tile inputs
and top nets beside the tiles, and the routing check 28 shorts of the grid
with the macros' obstructions (section 4.2). The deck, on 224 of the die's
1,120 windows, found 271,087 markers in eight rules that stock blocks do
not break, most of them V1 width and spacing inside the tiles' outlines,
where the top's M1 and M2 rails and their V1 arrays ran over the tiles'
own. Power read 168.2 mW.

3.6 Synthesis rebuilt
---------------------

During the second run a development target was given the top's
``5_1_groute.odb`` as an input, so make traced it back to synthesis and
deleted the top's synthesis results. The top was synthesized again from
the frozen RTL with the same settings. The new netlist has 49,087 cells,
17 more than the 49,070 instances that the floorplan read from the netlist
synthesized before the internal assertions were removed. The layout keeps
the earlier netlist, and ``files.synth`` of the sign-off configuration is
the new one, so ``equiv`` and ``rtl`` judge the layout against a second
synthesis of the same RTL.

4. Run 18: ECO and Grid
=======================

4.1 Flavour swaps
-----------------

``flow/top/eco.tcl`` (stage ``5_3_eco``) changes masters only between the
LVT and SLVT flavours of a cell, whose LEF views differ in the implant
layers alone, so no cell moves and no wire changes. An analysis session
extracts the routed wires, moves every LVT stage on a setup path under
5 ps at SS to SLVT in up to four rounds, moves the drivers of pins over
the slew limit to SLVT, and takes SLVT stages on hold paths under 2 ps at
FF back to LVT where setup keeps 30 ps. A second session applies the list
to the routed database, since extraction drops the router's patches.
Clock nets are left alone. OpenROAD's ``repair_timing -sequence vt_swap``
stopped on a segmentation fault in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``) on
a routed database without a global route, so the swaps are the script's
own. On the second run's routed database::

   [INFO FLW-0081] setup round 1: 167 paths under 5 ps, 211 cells swapped
   swapped    slow  setup WNS   -11.9 ps  TNS      -32.3 ps  hold WNS    16.0 ps  TNS        0.0 ps
   [INFO FLW-0080] 305 threshold-voltage swaps written to build/eco_test/swaps.tcl

The remaining setup path is SLVT from end to end. It launches on the
merge's gated output branch at 533.7 ps and is captured by
``u_pair_select`` at 411.7 ps, so 122 ps of the period go to the skew
between the gated branch and the free one.

4.2 Grid over the macros
------------------------

The routing check's 28 shorts are one VDD and one VSS short for each of
the six SRAMs and eight tiles. ``flow/top/power.tcl`` ran ``pdngen`` while
the rows were still whole, and ``tapcell`` cut them at the macros only in
the next stage, so every M1 and M2 rail crossed every macro, with M3 fill,
V1 to V4 stacks and M5 straps over the tiles as well. With ``cut_rows``
ahead of ``pdngen``, no rail, fill or via below M5 is left over a macro,
and every shape of that grid lies inside a shape of the old one (0 of
307,463 outside). The ECO stage's apply session therefore destroys both
supplies' special wires and runs ``pdngen`` again over the cut rows, in
16 s. The grid stage itself was changed for the fourth run.

4.3 Checks on run 18
--------------------

The ECO stage, finish and GDS were run on the second run's routed
database (``make build/ttag_top/6_final.gds -o
build/ttag_top/5_2_route.odb``). The same 305 swaps were made, the grid
was laid again, and the SLVT share went from 19.4% to 19.9% (13,562 of
68,245 cells). ``signoff run --only
lvs,routing,drc,grid,ir,macros,slack,clocks,electrical``
(``build/so_top_eco``, ``runs/ttag_top_signoff_run18.txt``) read::

   OPEN  slack        setup/func/SS: -0.011881 ns, 4 of 17061 endpoints miss, by 0.03229 ns in all
   OPEN  electrical   slew/func/SS: 1 pins over; worst g_column[2].u_jet_xbar/trip_jet1[24]$_DFF_P_/D 0.3369 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.044664 ns (at most 0.04455), u_trig_out/trig_out_data[9]$_DFF_P_/CLK at 0.4174, mean 0.4621
   OPEN  lvs          fail shorts: 36 shorts: g_column[2].column_first[1] to g_column[2].column_index[11] to ...
   OPEN  drc          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (188.74, 66.83) in ttag_top, ...

The grid shorts are gone, and ``ir`` read 1.41%. The LVS shorts went from
7 to 36, with tile pins and top nets joined where the top's wires, routed
against the post-tree abstract, run over the tile's own wires near its
edge. Only a layout routed with the final abstract removes them.

5. Before and After
===================

Run 14 and run 18, the same route before and after the ECO stage, compare
as follows.

==============================  ==================  ==================
Figure                          Run 14              Run 18
==============================  ==================  ==================
setup at SS (WNS, TNS)          -30.6, -763 ps      -11.9, -32.3 ps
hold at FF                      -3.0 ps             -3.0 ps
pins over the slew limit        111                 1
grid shorts                     28                  0
judged DRC markers              271,087             2
LVS shorts                      7                   36
SLVT share                      19.4%               19.9%
==============================  ==================  ==================

6. Not Done
===========

The second run's layout was never given a hold ECO, and its LVS shorts
remain. ``make top-backend`` does not rebuild it, because it was placed
with ``TILE_VIEWS`` on the post-tree views and routed with the final ones,
which no single make target runs. No sign-off run of it was made with
``--record``.
