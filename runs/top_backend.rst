.. ===========================================================================
.. top_backend.rst : top power grid, clock tree and back-end run
.. ===========================================================================

================
Top Back End Run
================

1. Flow
=======

The top runs from synthesis to GDS with ``make top-all``, which builds
the netlist and then each stage below in order. Every stage is an
OpenROAD script that saves its database in ``build/ttag_top/``, so a later
run can restart from the last one. Timing after the tree is repaired at the
slow (SS) and the fast (FF) corner together.

Three runs have been made (the third is section 4.16). The first used views written from the tile's
post-tree database (``TILE_VIEWS``, section 4.1) and stopped at the start
of detailed routing. The second restarted from the first's placed database
with the routed tile's final views and the tile centring of section 4.5.
The stage times below are the second run's, with ``-threads 8`` up to
global route and ``-threads 10`` for detailed routing.

===================  ==============================  ==========================================  ========
Stage                Script                          Content                                     Time
===================  ==============================  ==========================================  ========
synthesis            ``make synth-top``              Yosys through ORFS                          216 s
``2_1_floorplan``    ``flow/top/floorplan.tcl``      die, macros, pins                           12 s
``2_2_power``        ``flow/top/power.tcl``          grid from ``grid.tcl``, grid check          701 s
``3_1_global``       ``flow/top/global_place.tcl``   taps, scan, regions, global placement       270 s
``3_2_repair``       ``flow/top/repair.tcl``         ties, slew and length, setup (SS)           51 s
``3_3_placed``       ``flow/top/detail_place.tcl``   legal placement                             27 s
``4_1_tree``         ``flow/top/cts.tcl``            clock trees, SRAM clocks, tile centring     about 600 s
``4_cts``            ``flow/top/cts.tcl``            SDC again, setup and hold repair            about 2,800 s
``5_1_groute``       ``flow/top/global_route.tcl``   global route, repair, antenna check         1,689 s
``5_2_route``        ``flow/top/detail_route.tcl``   detailed route                              9,499 s
``5_3_eco``          ``flow/top/eco.tcl``            grid laid again, flavour swaps              211 s and 11 s
``6_final``          ``flow/top/finish.tcl``         fill, DEF, netlist, SPEF, final timing      209 s
GDS                  ``def2stream.py``               cells, tile GDS, empty SRAM cells           28 s
===================  ==============================  ==========================================  ========

The first four rows are the first run's, whose databases the second run
kept; the last three are run 18's (section 4.17), on the second run's
routed database, at ``-threads 14``. The power stage is mostly ``check_power_grid``, which takes about
five minutes a net on the M1 and M2 rails and runs once for each net at
the end of the stage.

2. Power Grid
=============

``flow/top/drop.tcl`` now estimates the drop as the sign-off analysis
makes it. Every bump is a source the width of its M9 strap, placed at the
bump centres of the configuration, and the layers take the kit's sheet
resistances (0.401 ohm a square on M7 to M9). The load is still the
default activity at TT with 9 mW for each tile and 2 mW for each SRAM,
about 142 mW in all. With the first grid and these sources, VSS read
3.69%. The map of the worst drop in 50 um bins showed two causes. The
whole die sat 12 to 25 mV down, which is the M8 and M9 mesh spreading the
current of a bump over 25 um, and the centre merge and the readout stood
a further 5 to 8 mV above their surroundings, which is the local mesh.

The grid was changed as follows, and every pitch below is that of one
net's straps. M9 now runs at the deck's widest practical strap on a 10 um
pitch, which divides 50 um, so a strap of each rail still lies under every
bump column. The M9 offset is taken modulo the pitch, so the straps also
cover the 25 um west of the first bump column.

=====  ===================  ===================  ======================================
Layer  Before (um)          After (um)           Reason
=====  ===================  ===================  ======================================
M5     0.12 at 4.32         0.12 at 2.16         local drop at the merge and readout
M6     0.288 at 8.64        0.288 at 4.32        same
M7     0.544 at 10.8        0.544 at 5.4         same, and more vias to the tiles
M8     1.6 at 10.0          1.8 at 5.6           spreading from the bumps
M9     1.6 at 50.0          1.8 at 10.0          spreading from the bumps
=====  ===================  ===================  ======================================

The deck allows M8 and M9 2 um at most and wants 1 um between wide
straps, which sets 1.8 um at 5.6 um. The variants were run on the same
placed top. Their worst VSS drop is listed below.

==================================================  ==============
Grid                                                VSS drop (%)
==================================================  ==============
first grid                                          3.69
M8 and M9 denser                                    2.59
and M7 at 5.4, M8 at 5.6                            1.77
and M5 at 2.16                                      1.65
and M6 at 4.32 (chosen)                             1.43
==================================================  ==============

On the placed top of the final run the estimate reads::

   Net              : VDD
   Worstcase IR drop: 7.29e-03 V
   Percentage drop  : 1.04 %
   Net              : VSS
   Worstcase IR drop: 9.89e-03 V
   Percentage drop  : 1.41 %

The worst VSS points are now the west SRAMs and the southwest corner,
which lie 40 to 60 um from the nearest VSS bump, so the bump pattern and
not the mesh sets what remains. pdngen still warns 794 times that it
could not place an M5 to M6 via, all at the core's north and south edges
where the M6 straps are cut to slivers.

3. Clock Tree
=============

3.1 Build
---------

The tree is the stock builder's, with BUFx16f at the root, BUFx12f and
BUFx16f in the tree, sink clustering and M5 resistance for the clock
wires. The H-tree of the plan was not built. The stock tree differs from
the plan as follows.

- The trunk is not routed on M6 and M7 with a double-width rule. The
  builder gives its root nets its own double-spacing rule only.
- The tiles' clock pins form the builder's macro tree, and its latency is
  balanced to the register tree through the insertion delay in the tiles'
  views, rather than four column taps each driving two tiles and their
  spine registers.
- The clock enters through three port buffers that placement repair put
  on the long net from the southwest pin.

The SRAM clock pins are taken off before the tree is built, as the tree
builder would otherwise put them on the tiles' macro tree. Each is then
hung on the register tree by a copy of the nearest ungated leaf buffer,
placed at the SRAM's pin. Fed from that leaf's own input, the SRAM at
(18, 190) um was clocked at 594 ps, after every register that writes it::

   419.10         network latency g_column[1].u_jet_xbar/trip_jet2[14]$_DFF_P_/CLK
          593.64 network latency u_readout/g_bank[0].g_macro[0].u_sram/u_ram/clk

Fed one level higher, the SRAMs lie inside the registers' range.

3.2 Figures
-----------

``scripts/tile_clock_latency.tcl`` gives the latency of each tile's
registers (port to tile pin, plus the view's internal insertion) and the
spread over every register of the hierarchy, against 590 ps and 100 ps.
The table gives the first run's ``4_cts`` on the post-tree tile views and
the second run's ``4_cts`` and ``5_1_groute`` on the final views, all on
placement parasitics (``runs/ttag_top_clock_latency.txt`` holds the last).

================================  ===========  ===========  ===========  ===========  ===========
Database, SS                      Top min      Top max      Tile min     Tile max     Spread
================================  ===========  ===========  ===========  ===========  ===========
first run, ``4_cts``              497.4 ps     579.0 ps     475.7 ps     527.8 ps     103.4 ps
second run, ``4_cts``             494.5 ps     579.0 ps     504.9 ps     553.6 ps     84.5 ps
second run, ``5_1_groute``        495.4 ps     582.9 ps     506.1 ps     553.9 ps     87.5 ps
================================  ===========  ===========  ===========  ===========  ===========

At ``5_1_groute`` the spread is 81.5 ps at TT and 79.6 ps at FF, and every
tile's registers lie within 590 ps at every corner. The port to tile pin
part is 380 to 391 ps at SS after the centring buffers, and the final
views add 124 to 162 ps inside the tile. The latest registers remain the
gated branches of the merge and the readout, section 4.6.

3.3 Timing by stage
-------------------

The figures below are the flow's SDC, with ideal clocks before the tree,
placement estimates up to ``4_cts`` and global-route estimates after it.
The placement rows are common to both runs.

=====================  ===========  ===========  ===========  ===========
Stage, second run      SS setup     SS hold      FF setup     FF hold
=====================  ===========  ===========  ===========  ===========
``3_3_placed`` (SS)    +2.1 ps      not timed    not timed    not timed
tree, ideal budgets    -403.7 ps    -551.8 ps    -111.5 ps    -400.4 ps
tree, budgets again    -77.4 ps     -91.7 ps     +224.1 ps    -86.1 ps
setup repaired         +10.0 ps     -91.7 ps     +229.6 ps    -86.1 ps
``4_cts`` repaired     +9.3 ps      +25.7 ps     +233.7 ps    +9.2 ps
global route           -30.1 ps     +9.8 ps      +223.0 ps    -30.9 ps
``5_1_groute``         -12.5 ps     +38.4 ps     +223.3 ps    +9.0 ps
=====================  ===========  ===========  ===========  ===========

TNS is zero in ``4_cts``, where hold repair inserted 8,197 buffers (1.4%
of the area) for 6,728 endpoints, against 9,122 in the first run. At
global route, setup repair inserted 60 buffers and hold repair 499 more.
Global routing from M2 to M7 ends with no overflow::

   M2             1215710        322913           26.56%             0 /  0 /  0
   M7              783691         22400            2.86%             0 /  0 /  0
   Total          6630128       1183123           17.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 810675 um

The saved database misses setup by -12.5 ps (TNS -346.9 ps) at SS and
meets hold by +9.0 ps at FF, with a design area of 72,401 um2 (70%). The
worst setup path runs from the centre merge's gated output list into
``u_pair_select``, launched at 595 ps through the gate and captured at
482 ps on the free tree (section 4.6).

For comparison, the first run ended at -9.3 ps SS setup and -16.1 ps FF
hold on the post-tree tile views.

4. Runs That Decided Something
==============================

4.1 Tile views
--------------

The tile's views were those of its placement, whose clock pin carries
the unbuffered clock net (``capacitance : 1114.6354``) and no internal
insertion. The tree builder then drove eight such pins from one leaf and
the registers came 2.8 to 3.3 ns late::

   3     1122.9  992.1   73.2 1207.0 ^ clkbuf_leaf_6_clk/Y (BUFx16f_ASAP7_75t_L)

The run therefore used views written from the tile's post-tree database
with its tree propagated (clk 6.5 fF, insertion 131 to 164 ps at SS),
through ``TILE_VIEWS``. The second run uses the final views, written one
corner a session from the routed tile and its extracted parasitics, whose
internal insertion is 124 to 162 ps at SS.

4.2 Reset to the tiles
----------------------

The first repair after the tree stopped for more than 15 minutes on one
path. An INVx4 in u_reset_ctrl drove the eight tiles' ``rst_n`` over about
450 um of wire with 2 ns of slew, which placement repair never saw
because a tile's input has no slew limit::

      8  110.4   83.3   42.8  671.3 ^ u_reset_ctrl/_7_/Y (INVx4_ASAP7_75t_SL)
               2018.5  674.9 1346.2 ^ u_tile7/rst_n (ttag_tile)
   -145.0   slack (VIOLATED)

Repair at placement and after the tree now also cuts nets longer than
200 um. Setup after the tree then went from -59.7 ps to +10.3 ps at SS in
331 passes.

4.3 Scan enable
---------------

With the flow SDC's false path from ``scan_en``, global placement stopped
on check_setup (``There are 7805 unconstrained endpoints``, every SE pin).
The flow SDC now bounds those paths by 8 ns and cuts only their hold.
The sign-off modes hold ``scan_en`` constant and are unchanged.

4.4 Hold repair
---------------

After the tree and setup repair, 6,992 endpoints missed hold by up to
88 ps, most of them on the scan hops, the l1a inputs and the SRAM data
inputs. Hold repair re-times the design for every buffer that it tries,
so its first pass took about 40 minutes::

       final |       0 |    9122 |            0 |    +1.4% |  20.000 |   0.000 | u_trip_seq/sel_j[16]$_SDFFCE_PP0P_/SI
   [INFO RSZ-0032] Inserted 9122 hold buffers.

A second run from ``4_1_tree`` with ``-allow_setup_violations`` was no
faster, since it also re-times after each buffer.

4.5 Tile centring
-----------------

The tree builder aims each tile's clock pin at the top registers' latency
less the view's longest internal insertion. With the final views, whose
shortest insertion is 38 ps below the longest, the middle of each tile's
registers came 26.7 to 42.8 ps before the top registers' median of
528.7 ps::

   [INFO FLW-0042] round 0: u_tile3 registers centred 42.8 ps before the top registers' median of 528.7 ps

``flow/top/centre_tiles.tcl`` now puts a BUFx4f in front of each tile's
clock pin, one round at a time, until the middle of its registers lies
within 8 ps of the median. Two rounds gave -6.9 to +2.8 ps, and the
hierarchy spread at ``4_cts`` fell from 103.4 to 84.5 ps. Setup after
the tree was +9.3 ps against +13.1 ps in the first run, and hold repair
needed 925 fewer buffers.

4.6 Gated branches
------------------

The builder balances the branches behind the 37 clock gates only
coarsely. The registers behind the centre merge's output gate are clocked
at 595 ps at SS on global-route parasitics, against 482 ps for the
``u_pair_select`` registers that they feed, which sets the worst setup
path of ``5_1_groute``. ``-balance_levels`` had left every latency
unchanged in the first run. The planned H-tree with the gates at its
taps was not built.

4.7 Synthesis rebuilt
---------------------

During the second run a development make target was given the top's
``5_1_groute.odb`` as an input, so make traced it back to synthesis and
deleted the top's synthesis results before the job was stopped. The top
was synthesized again from the frozen RTL with the same settings
(``make synth-top``). The new netlist has 49,087 cells, 17 more than the
49,070 instances that the floorplan read from the netlist of 10:35, which
was synthesized before the internal assertions were removed from the
RTL. The layout keeps the earlier netlist, and ``files.synth`` of the
sign-off configuration is now the new one. The sign-off check ``equiv``
compares the final netlist with ``files.synth`` register by register, and
``rtl`` compares it with the RTL, so both will judge the layout against a
second synthesis of the same RTL.

4.8 Flat timing at global route
-------------------------------

``scripts/flat_timing.tcl`` was run on the second run's ``5_1_groute``
database with its development inputs: the top's netlist written from the
database, the top's wires from placement estimates (no extraction yet),
and the routed tile's netlist and parasitics for each of the eight
copies. Each corner took about 27 minutes at 4.2 GB. The verdict reads
``DEV``, never ``PASS``, on such inputs::

   DEV flat_timing slow: development inputs, negative slack in func setup -24.2 ps, ring setup -24.2 ps
   DEV flat_timing fast: development inputs, negative slack in func hold -3.7 ps, ring hold -3.7 ps

================  ===========  ===========  ===========  ===========  ==============  ==============
Corner, mode      Setup WNS    Setup TNS    Hold WNS     Hold TNS     Across, setup   Across, hold
================  ===========  ===========  ===========  ===========  ==============  ==============
SS, func          -24.2 ps     -199.2 ps    +28.5 ps     0            +110.0 ps       +28.5 ps
SS, shift         +237.4 ps    0            +40.2 ps     0            +1,212.0 ps     +86.9 ps
FF, func          +216.5 ps    0            -3.7 ps      -3.7 ps      +304.2 ps       -3.7 ps
FF, shift         +538.1 ps    0            +9.3 ps      0            +1,441.3 ps     +9.3 ps
================  ===========  ===========  ===========  ===========  ==============  ==============

The ring mode equals the functional one. The 26 setup misses at SS lie
inside the top, where the views give -12.5 ps on global-route
parasitics; flat timing used placement estimates for the top's wires.
The one hold miss crosses a tile's pin on the ring clock::

   func   hold       -3.7 ps  u_ring_top/orbit[11]$_DFFE_PP_/QN -> u_tile0/u_ring/tree_config[0]$_DFF_P_/D

The abstract timing of the same database met hold at FF by +9.0 ps, so
the tile's view hides about 13 ps on this path. The ring clock reaches
the tiles' pins over about 116 ps of skew (245 to 362 ps at SS), and the
register ring's first stage in each tile is a bare register pair with
``u_ring_top``. The hold buffers that the top put at each tile's pins
are counted by ``scripts/boundary_hold.py``::

   Tile      Inputs  Padded  Buffers  Longest  Outputs  Padded  Buffers  Longest
   u_tile0       90       1        1        1      100       4        4        1
   u_tile1       90       0        0        0      100      44      138        4
   u_tile4       90       1        3        3      100      10       10        1
   u_tile5       90       0        0        0      100      44       77        2
   hold buffers at tile pins: 333 of 11959 in the top

A larger hold margin on the ring paths into the tiles, set at the top, is
the fix to carry into the next run. The ring_clk to clk crossing is bounded by ``set_max_delay`` with no
hold check in every mode, as the tile's own constraints require.

4.9 Detailed routing
--------------------

Detailed routing of ``5_1_groute`` ran with ``-threads 10`` at up to
31.8 GB and ended clean after five iterations, in 2 h 32 min. Its
violations by iteration are listed below.

=========  ==========  ===========
Iteration  Time        Violations
=========  ==========  ===========
0          43.7 min    30,066
1          53.2 min    7,308
2          30.3 min    5,608
3          17.2 min    368
4          0.9 min     0
=========  ==========  ===========

After the first iteration, most violations were on M2 (2,535 end-of-line
keep-outs, 623 end-of-line and 368 shorts) and on M3 and M4::

   eolKeepOut           0   2535      0    367      0    746      0     33      0      3

The log closes with::

   [INFO FLW-0050] detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The finish stage places fill of both flavours (153,984 cells; the first
attempt with LVT fill alone stopped on ``DPL-0050 No fillers found for
SLVTN``), writes the DEF, the netlist without taps, fill and decap, and
the extracted parasitics, and times the result with the flow's SDC::

   final      slow  setup WNS   -30.6 ps  TNS     -785.8 ps  hold WNS    16.0 ps  TNS        0.0 ps
   final      fast  setup WNS   215.9 ps  TNS        0.0 ps  hold WNS    -3.0 ps  TNS       -5.9 ps

Setup came out 18 ps worse than at global route, not better. The run was
not given a timing ECO, because its sign-off run had to start first.

4.10 Where the hold buffers go
------------------------------

The densest bins of ``5_1_groute`` (10 um squares, taps and fill
included) lie at x = 80 to 100 um and y = 50 to 120 um, west of the first
tile column, at 0.81 to 0.94 against a median of 0.30. Each holds 150 to
290 hold buffers. Of the 2,641 hold buffers there, 2,525 end on the ``SI``
pin of a ``u_readout`` flop. Over the whole top, 9,759 of the 11,959
buffers named ``hold*`` end on an ``SI`` pin, so the scan hops, and not the
functional paths, set both the hold repair's time and the crowding.

``scripts/scan_hold_probe.tcl`` counts the ``SI`` pins by their hold slack
at FF on the second run's ``4_1_tree`` (before any hold repair), then
stitches the chains again by clock leaf net (``order_by_leaf`` in
``flow/common/scan_stitch.tcl``) and counts again::

   [INFO FLW-0070] as stitched: SI pins under 0/5/10/20/30 ps of hold slack: 949/1307/2063/5303/7064
   [INFO FLW-0071] by clock leaf: SI pins under 0/5/10/20/30 ps of hold slack: 100/126/170/4422/6826

Chains stitched by location cross leaves, and gated and free branches,
at almost every hop, and 949 hops miss hold outright. Stitched by leaf,
100 do. The 20 ps hold margin of the flow still asks for a buffer on 4,422
hops, since a hop between two flops of one leaf has only 10 to 20 ps of
slack at FF. The next run is to stitch again by leaf after the tree and to
repair the scan hops, whose launch and capture share the leaf, with a
margin of 10 ps, which would leave about 170 hops to pad instead of
5,303. Neither change has been run through the flow yet.

4.11 Leaf stitching through the tree
------------------------------------

A third run from the same placement stitched the chains again by clock
leaf after the tree and repaired hold in two passes, the functional
endpoints with the 20 ps margin and the scan hops with 10 ps
(``TOP_SCAN_BY_LEAF=1``). It was stopped after the tree stage, when the
second run's route had finished and its sign-off run needed the machine.

=====================================  ===============  ===============
Tree stage                             Second run       Third run
=====================================  ===============  ===============
hold endpoints found                   6,728            1,420 and 171
hold buffers inserted                  8,197            1,114 and 411
SS setup, repaired                     +9.3 ps          +8.0 ps
FF hold, repaired                      +9.2 ps          +3.8 ps
design area                            72,270 um2       71,707 um2
stage time                             3,390 s          1,140 s
=====================================  ===============  ===============

The chains stitched by leaf are longer, and their wires load the flops'
outputs, so setup at SS with the port budgets read -150.4 ps against
-77.4 ps before repair, and setup repair brought both to +10.0 ps. The FF
hold figure of the third run is the scan hops' smaller margin. The
flow keeps the second run's behaviour unless ``TOP_SCAN_BY_LEAF=1`` is
set, so that ``make`` rebuilds the layout that was signed off.

4.12 Flat timing of the routed top
----------------------------------

``make flat-timing`` on the final netlists, the top's extracted parasitics
and the tile's in all eight copies (``build/flat_timing``, 33 minutes a
corner at 4.4 GB) reads as below. The top's own sign-off timing of the same
layout, with the tiles' views, is given for comparison.

================  ===========  ===========  ===========  ===========  ==============  ==============
Corner, mode      Setup WNS    Setup TNS    Hold WNS     Hold TNS     Across, setup   Across, hold
================  ===========  ===========  ===========  ===========  ==============  ==============
SS, func          -31.8 ps     -919.0 ps    +10.6 ps     0            +146.8 ps       +17.0 ps
SS, shift         +225.6 ps    0            +33.7 ps     0            +1,185.4 ps     +66.7 ps
FF, func          +217.4 ps    0            -3.0 ps      -11.4 ps     +321.5 ps       -1.4 ps
FF, shift         +531.3 ps    0            +2.8 ps      0            +1,425.9 ps     +2.8 ps
sign-off, views   -30.6 ps     -763 ps      -3.0 ps      -5.9 ps      -               -
================  ===========  ===========  ===========  ===========  ==============  ==============

::

   FAIL flat_timing slow: negative slack in func setup -31.8 ps, ring setup -31.8 ps
   FAIL flat_timing fast: negative slack in func hold -3.0 ps, ring hold -3.0 ps

Flat timing finds 115 setup misses against 103 with the views, and nine
hold misses at FF against two. The worst hold across a tile's pin is a
candidate output into the merge's input list, which the views met::

   func   hold       -1.4 ps  u_tile2/u_best4/cand_data[50]$_DFF_P_/QN -> u_cand_merge/g_column[2].u_column/input_list[50]$_DFF_P_/D

The ring path that missed by 3.7 ps at global route now meets hold. The
timing ECO is to take its hold targets from flat timing, or to add a few
picoseconds of margin on the paths from the tiles' outputs.

4.13 Sign-off run
-----------------

``signoff run signoff/ttag_top.toml -j 12 --out build/so_top`` on the
routed top was ended by the kernel's out-of-memory killer after 26 of its
34 checks, when the command held 25 GB while flat timing ran beside it::

   Out of memory: Killed process 7947 (python3) total-vm:29886336kB, anon-rss:25331376kB

Ten checks failed only on pending rows that still described the unrouted
top, with every other item passed (antenna, placement, crossings, equiv,
grid, gatesim, parasitics, corners, power, rtl), for example::

   FAIL  gatesim      20 of 21 items passed, 774 s
           fail pending/*: nothing fails under the pending row ttag_top:gatesim: remove the row

The real misses were::

   fail setup/func/SS: -0.030573 ns (at least 0), u_cand_merge/u_centre/list[77]$_DFF_P_/QN to u_pair_select/stage1_score[22]$_DFF_P_/D; 103 of 17061 endpoints miss, by 0.7633 ns in all
   fail hold/func/FF: -0.002989 ns (at least 0), g_column[0].u_jet_xbar/trip_jet0[8]$_DFF_P_/QN to u_jet_buffer/g_beat[1].section[70]$_DFF_P_/SI; 2 of 17060 endpoints miss, by 0.005939 ns in all
   fail slew/func/SS: 111 pins over; worst g_column[2].u_jet_xbar/_1340_/A2 0.3427 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.044622 ns (at most 0.04455), u_trig_out/trig_out_data[9]$_DFF_P_/CLK at 0.4176, mean 0.4622; 2 of 259 port registers over
   fail lef/ttag_tile: 4 differences from the LEF that the layout was made with: the obstructions on M2, the obstructions on M3, the obstructions on M4, the obstructions on M5
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": trig_out_data[0], trig_out_data[1]

The last is the specification's zero field of the trigger object, now
listed under ``[[allow]]``. The eight remaining checks were run again with
``--only`` into ``build/so_top_rest``. There ``lvs`` found 7 shorts::

   fail shorts: 7 shorts: g_column[2].column_first[1] to g_column[2].column_index[11] to g_column[2].column_index[13] to g_column[2].column_index[14], VDD to VSS to active_east[171] to active_east[254], g_column[0].column_jet2[5] to load_jets[149], ...

The shorted nets are tile inputs and top nets beside the tiles. The
abstract was the first suspect; section 4.15 puts the power grid ahead of
it.

A second whole run of the same layout, alone on the machine with
``-j 6`` (``build/so_top_r2``, 2 h 14 min, the checks' verdict lines in
``runs/ttag_top_signoff_run14.txt``), is the top's first complete sign-off
run::

   SIGNOFF FAIL ttag_top (not signed off): 22 passed; failed: drc; open: macros, routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its new findings against the first run are ``ir`` passed with 1.38% at
most (9.7 mV, the bumps as sources), ``levels`` passed, the routing check
found 28 shorts of the grid with the macros' obstructions (section 4.15),
and the deck, run on 224 of the die's 1,120 windows, found 271,087 markers
in eight rules that stock blocks do not break, most of them V1 width and
spacing (114,167 and 150,131) inside the tiles' outlines, for example::

   fail rule/V1.W.1: 114167 of 'Min. width of V1 : 18nm' at (202.27, 65.61) in ttag_top, ...
   fail rule/M1.S.1: 435 of 'Min. spacing between two M1' edges, when both edges are > 36 nm : 18nm' at (202.46, 60.20) in ttag_top, ...

which is where the top's M1 and M2 rails and their V1 arrays ran over
the tiles' own. The run's power is 168.2 mW, 153.7 mW of it in the macros
(each tile at its own run's 15.34 mW), and ``runs/signoff.csv`` has no
top row, since the run was not made with ``--record``.

4.14 Timing ECO by flavour swaps
--------------------------------

``flow/top/eco.tcl`` (stage ``5_3_eco``, between detailed route and
finish) changes masters only between the LVT and SLVT flavours of a cell.
Their LEF views differ in the implant layers of the obstructions alone
(all 212 cells compared), so no cell moves and no wire changes. The
analysis session extracts the routed wires as the finish stage does, then

- moves every LVT stage on each setup path under 5 ps at SS to SLVT, in up
  to four rounds, worst paths first;
- moves the drivers of pins over the slew limit at SS to SLVT;
- takes SLVT stages on hold paths under 2 ps at FF back to LVT where the
  worst setup path through them keeps 30 ps at SS;

and writes the swaps as a list. A second session applies the list to the
routed database, since extraction drops the router's patches, and checks
that every change is a flavour swap of an existing cell. Clock nets are
left alone. OpenROAD's own ``repair_timing -sequence vt_swap`` stopped on
a segmentation fault in the global router's callback on a routed database
that has no global route loaded (``grt::GlobalRouter::addDirtyNet`` under
``odb::dbInst::swapMaster``), so the swaps are the script's own.

On the second run's routed database, with its extraction read in place
of a new one (``build/eco_test``)::

   routed     slow  setup WNS   -30.6 ps  TNS     -785.8 ps  hold WNS    16.0 ps  TNS        0.0 ps
   [INFO FLW-0081] setup round 1: 167 paths under 5 ps, 211 cells swapped
   [INFO FLW-0081] setup round 2: 33 paths under 5 ps, 48 cells swapped
   [INFO FLW-0081] setup round 3: 29 paths under 5 ps, 25 cells swapped
   [INFO FLW-0081] setup round 4: 19 paths under 5 ps, 7 cells swapped
   [INFO FLW-0075] slew round 1: 14 drivers swapped, 97 left
   [INFO FLW-0075] slew round 2: 0 drivers swapped, 1 left
   [INFO FLW-0083] hold round 1: 5 paths under 2 ps, 0 cells swapped back
   swapped    slow  setup WNS   -11.9 ps  TNS      -32.3 ps  hold WNS    16.0 ps  TNS        0.0 ps
   swapped    fast  setup WNS   230.8 ps  TNS        0.0 ps  hold WNS    -3.0 ps  TNS       -5.9 ps
   [INFO FLW-0080] 305 threshold-voltage swaps written to build/eco_test/swaps.tcl

The slew misses fell from 111 pins to one, a D pin driven by an
``OR4x1`` that is SLVT already and needs a larger cell. The remaining
setup path is SLVT from end to end: it launches from
``u_cand_merge/u_centre/list[57]`` on the merge's gated output branch at
533.7 ps and is captured by ``u_pair_select/stage1_score[10]`` at
411.7 ps, so 122 ps of the period go to the tree's skew between the
gated branch and the free one. The five hold paths under 2 ps hold no
SLVT stage (scan hops and their hold buffers), so none was swapped back.

4.15 Power grid over the macros
-------------------------------

The sign-off run of the second run's layout (``build/so_top_r2``) ended
its routing check with::

   fail shorts: 28 shorts: VDD to the obstruction of u_readout/g_bank[0].g_macro[0].u_sram/u_ram on M2 at 9.664 106.920 um, ...

that is, one VDD and one VSS short for each of the six SRAMs and eight
tiles. The database shows why: ``flow/top/power.tcl`` runs ``pdngen``
while the rows are still whole, and ``tapcell`` cuts them at the macros
only in the next stage, so the followpin rails span the core from
1.296 um to 550.854 um. Counted in ``2_2_power.odb``, every M1 and M2 rail
crossed every macro (936 VDD rail pieces over the SRAMs, 976 over the
tiles, and as many on M2), with M3 fill, V1 to V4 stacks and the M5
straps over the tiles as well. LVS's seven shorts have not been traced
to these shapes, but rails and stacks that enter a tile can join its own
rails and wires, so the grid is now the first suspect for them, ahead of
the abstract.

With ``cut_rows`` ahead of ``pdngen`` on the same floorplan, no rail, fill
or via below M5 was left over a macro. Every shape of that grid lies
inside a shape of the old grid on the same net and layer (0 of 307,463
outside, checked shape by shape), so it can be laid again on a routed
database without touching the clearances of the routed wires. The ECO
stage's apply session now destroys both supplies' special wires and runs
``pdngen`` again over the rows as the taps cut them; on the second run's
routed database that took 16 s. The grid stage itself is left as it is,
so that a clean build makes the layout that was routed; cutting the rows
there is the cleaner fix for the next placement.

4.16 Third run
--------------

The third run starts from the floorplan with the routed tile's abstract
(``build/ttag_tile/views``, the one the macro check compares with), and
with the scan chains stitched by clock leaf after the tree and the scan
hops repaired with their own 10 ps hold margin (section 4.11), now the
flow's default. Stage times at ``-threads 8``: grid 593 s, global
placement 294 s, repair 63 s, legal placement 37 s, tree 1,691 s, global
route 1,528 s; detailed route at ``-threads 10``.

The tiles were centred on the top registers' median of 530.0 ps at SS
within 6.8 ps after three rounds. Hold repair after the tree found 1,827
functional endpoints and then 189 scan hops, and inserted 3,483 and 456
buffers, against 8,197 in the second run::

   repaired   slow  setup WNS     9.7 ps  TNS        0.0 ps  hold WNS    19.2 ps  TNS        0.0 ps
   repaired   fast  setup WNS   231.8 ps  TNS        0.0 ps  hold WNS     6.2 ps  TNS        0.0 ps

Global route ended with no overflow (17.53% of the resources, 17.87%
after repair). Repair there took setup at SS from -27.2 to -12.3 ps and
inserted 469 and 84 hold buffers; three hold paths at FF stayed under
zero, the worst -4.5 ps (``u_cand_merge/g_half[1].u_half/middle_list[5]``
into the merge's input list) and -4.4 ps (``u_readout/step_down[13]`` to
``ram_addr[2]``)::

   repaired   slow  setup WNS   -12.3 ps  TNS     -180.1 ps  hold WNS    21.3 ps  TNS        0.0 ps
   repaired   fast  setup WNS   231.3 ps  TNS        0.0 ps  hold WNS    -4.5 ps  TNS       -9.0 ps

Detailed routing, at ``-threads 10``, did not converge. After 10
iterations and 2 h 55 min it stood at 2,430 violations, 2,426 of them
end-of-line keep-outs on M5, and it was stopped there; the database of
that stage was not written (the log is kept as
``build/ttag_top/run4_detail_route.log``)::

   iteration   0       1       2       3       4       5       6       7       8       9
   violations  25,884  10,646  9,790   2,899   2,557   2,514   2,444   2,435   2,434   2,430

   Viol/Layer          M4     M5
   eolKeepOut           8   2426

The second run, routed with the post-tree abstract, had reached zero in
five iterations. The final abstract differs from it on M5: 310
obstruction rectangles against 77, and 232 of them lie within 0.5 um of
the tile's edge, where the post-tree abstract kept every M5 obstruction
at least 1.057 um inside. Most are short stubs from 0.464 to 0.515 um
beside or on the inner ends of the M5 pins, which span 0 to 0.48 um (for
example ``RECT 2.256 0.464 2.28 0.515``). A top wire that ends on a pin
next to such a stub breaks the M5 end-of-line keep-out, and the router
can move neither. The markers were not written out, since the stage was
stopped, so their places are inferred from the layer, the rule and the
abstract, not read. The fix lies in the tile's views or its route: an
abstract that leaves the pins' own wires out of the obstructions, or an
M5 keep-out along the tile's edges between the pins.

4.17 The second run's route through the ECO stage
--------------------------------------------------

With the third run stopped in detailed routing, the ECO stage, finish and
GDS were run on the second run's routed database (``5_2_route.odb`` of
section 4.9, which the third run had not overwritten), through
``make build/ttag_top/6_final.gds -o build/ttag_top/5_2_route.odb``. The
other stage databases in the build folder are the third run's up to
global route. ``make top-backend`` from a clean checkout makes the third
run, not this layout: this one needs the second run's sequence of section
1, placement with ``TILE_VIEWS`` pointing at views written from the tile's
post-tree database and ``TOP_SCAN_BY_LEAF=0``, then the later stages with
the routed tile's views, which no single make target runs.

The analysis made the same 305 swaps as in section 4.14, the apply session
laid the grid again, and the finish stage's own timing of the extracted
layout read::

   final      slow  setup WNS   -11.9 ps  TNS      -32.3 ps  hold WNS    16.0 ps  TNS        0.0 ps
   final      fast  setup WNS   230.8 ps  TNS        0.0 ps  hold WNS    -3.0 ps  TNS       -6.0 ps

The SLVT share went from 19.4% to 19.9% (13,562 of 68,245 cells,
``scripts/vt_share.py``).

``signoff run signoff/ttag_top.toml -j 14 --only
lvs,routing,drc,grid,ir,macros,slack,clocks,electrical`` on this layout
(``build/so_top_eco``) read, against the second run's whole run::

   OPEN  slack        setup/func/SS: -0.011881 ns, 4 of 17061 endpoints miss, by 0.03229 ns in all
                      hold/func/FF: -0.003012 ns, 2 of 17060 endpoints miss
   OPEN  electrical   slew/func/SS: 1 pins over; worst g_column[2].u_jet_xbar/trip_jet1[24]$_DFF_P_/D 0.3369 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.044664 ns (at most 0.04455), u_trig_out/trig_out_data[9]$_DFF_P_/CLK at 0.4174, mean 0.4621
   OPEN  macros       lef/ttag_tile: the obstructions on M2 to M5 differ
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  lvs          fail shorts: 36 shorts: g_column[2].column_first[1] to g_column[2].column_index[11] to ...,
                      cand_data[102] to cand_data[103] to cand_data[112] to cand_data[160], ... and 31 more

   FAIL  routing      fail pending/*: nothing fails under the pending row ttag_top:routing: remove the row
   OPEN  drc          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (188.74, 66.83) in ttag_top, (188.77, 66.83) in ttag_top

(lines shortened; all lines in ``runs/ttag_top_signoff_run18.txt``). The
routing check passed every item: the 28 grid shorts are gone, and it
failed only on its pending row, which is now removed. The deck's markers
fell from 271,087 to two, both 0.4 um below the top edge of a south tile,
where the top's wires meet the tile; ``ir`` read 1.41%. The LVS shorts went from 7 to 36: with the grid's
rails and stacks out of the tiles, the VDD to VSS group is not among the
five listed ones (the other 31 are not shown), and those five are tile
pins and top nets joined to each other, where
the top's wires, routed against the post-tree abstract, run over the
tile's own wires near its edge. That is the abstract's share of the
shorts, which only a layout routed with the final abstract removes. The first GDS call found the GDS of the second
run up to date, since the DEF's rule has no recipe; the GDS rule now
depends on the database itself.

4.18 The pins' wire pieces in the tile abstract
-----------------------------------------------

The markers of section 4.16 were reproduced on a cut of the third run's
global-routed database (``scripts/pin_access_probe.tcl``): every cell
outside a window from 205 to 324 um in x and 108 to 131 um in y removed,
with ``u_tile1`` and its south (spine) edge kept, then written as DEF and
routed again with ``global_route`` and ``detailed_route`` at four
threads. After the first
iteration the router counted 928 violations, 276 of them M5 end-of-line
keep-outs, about one for each of the 190 M5 pins on that edge.

In the final abstract each M5 pin spans 0 to 0.48 um from the edge, and
the tile's own wire goes on as a piece from 0.464 um to 0.515 um or
further (the M5 landing of the V4 via down to the tile's M4 wire).
``write_abstract_lef`` writes that piece as an obstruction, so the router
treats it as a blockage of its own beside the pin, and the keep-out of
any top wire that ends on the pin reaches it. The router's check skips a
shape only when it belongs to the same pin polygon as the wire end, which
an obstruction never does.

``scripts/abstract_pins.py`` now runs after ``write_abstract_lef`` in the
slow corner's view session. It moves every obstruction rectangle that
touches a signal pin's rectangle on the same layer, or touches one moved
before it, into that pin's port, and keeps inside the core obstruction
what lies inside the core. Touching shapes on one layer are one net in a
block that passed LVS, and the script stops if a rectangle would join two
pins. On the tile's final database it joined 192 rectangles to 192 pins
(190 on M5, 2 on M4 for ``ring_in`` and ``ring_out``); the Liberty views
came out byte for byte as before. The same cut routed with this abstract
counted 0 M5 keep-outs after the first iteration. Its other 622
violations (652 with the old abstract), on M2 to M4 and four M5
rechecks, come with both abstracts and were not traced; the cut's nets
end at the window's edge, which the whole layout's nets do not::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut           0    213      0      4      0     29      0    276    old abstract
   eolKeepOut           0    201      0      4      0     26      0      0    pins joined

The same change puts ``cut_rows`` ahead of ``pdngen`` in the grid stage
(section 4.15), so that the fourth run's grid has no shapes over the
macros from the start. The fourth run starts from the floorplan with both
changes, at ``THREADS=12`` (``make top-backend THREADS=12``).

4.19 Fourth run
---------------

The fourth run (runs 19 to 21) starts from the floorplan with the
abstract of section 4.18 and the grid laid over cut rows, through
``make top-backend THREADS=12`` (after the ECO fix below, a second make
call continued from the routed database). Stage times at 12 threads:
floorplan 10 s, grid 215 s (593 s on whole rows), global placement 261 s,
repair 67 s, legal placement 34 s, tree 1,099 s, global route 1,554 s,
detailed route 7,347 s, ECO analysis 218 s and apply 12 s, finish 233 s.

After the tree the tiles were centred on the top registers' median of
535.4 ps at SS within 8.1 ps after three rounds, and hold repair inserted
2,884 buffers for 1,863 functional endpoints and 396 for 166 scan hops::

   repaired   slow  setup WNS    11.1 ps  TNS        0.0 ps  hold WNS    17.5 ps  TNS        0.0 ps
   repaired   fast  setup WNS   219.0 ps  TNS        0.0 ps  hold WNS     0.3 ps  TNS        0.0 ps

Global route ended with no overflow (17.63% of the resources). Repair
there took setup at SS from -24.8 to -17.8 ps and inserted 1,096 and 59
hold buffers, but the saved database still misses hold at FF by 20.8 ps,
on the scan hop from ``u_readout/u_written_flags/written[267]`` into
``u_reset_ctrl/tile_rst_n``. The capturing flop's leaf buffer
(``clkbuf_leaf_5_clk_regs``) sits 42 um from its parent and arrives
450.0 ps after the edge at FF, against 351.6 ps for the launching leaf::

   repaired   slow  setup WNS   -17.8 ps  TNS     -208.9 ps  hold WNS    12.7 ps  TNS        0.0 ps
   repaired   fast  setup WNS   208.5 ps  TNS        0.0 ps  hold WNS   -20.8 ps  TNS      -27.7 ps

Detailed routing converged in eight iterations, against ten that stalled
at 2,430 in the third run; M5 end-of-line keep-outs were 69 after the
first iteration, against 3,742::

   iteration   0       1       2       3     4    5    6    7
   violations  29,683  7,106   5,679   305   33   1    1    0

   [INFO FLW-0050] detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.

The ECO stage's analysis first crashed (signal 11 in
``sta::PathExpanded::expand``): in its hold round, a path search for
setup inside the loop over the hold paths freed those paths, which the
second run's layout never showed because none of its hold paths held an
SLVT stage. The round now gathers the SLVT stages' pins first. Its
timing of the extracted layout, and the finish stage's::

   routed     slow  setup WNS   -28.8 ps  TNS    -1454.3 ps  hold WNS     0.9 ps  TNS        0.0 ps
   routed     fast  setup WNS   217.9 ps  TNS        0.0 ps  hold WNS   -25.0 ps  TNS     -202.0 ps
   [INFO FLW-0081] setup round 4: 54 paths under 5 ps, 13 cells swapped
   [INFO FLW-0075] slew round 2: 0 drivers swapped, 0 left
   [INFO FLW-0083] hold round 1: 40 paths under 2 ps, 5 cells swapped back
   [INFO FLW-0074] applied 306 threshold-voltage swaps
   final      slow  setup WNS   -15.6 ps  TNS     -370.0 ps  hold WNS     0.9 ps  TNS        0.0 ps
   final      fast  setup WNS   235.4 ps  TNS        0.0 ps  hold WNS   -25.0 ps  TNS     -194.8 ps

The routed top has 60,391 cells (68,245 in the second run), 22.5% of them
SLVT, at 69.0% utilization (``scripts/vt_share.py``).

``signoff run signoff/ttag_top.toml -j 14 --record --out
build/so_top_r19`` on this layout took 57 minutes and read::

   SIGNOFF OPEN ttag_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  slack        setup/func/SS: -0.015555 ns, 45 of 17061 endpoints miss, by 0.37 ns in all
                      hold/func/TT: -0.011186 ns, 2 of 17060 endpoints miss
                      hold/func/FF: -0.025018 ns, u_readout/u_written_flags/written[267] to u_reset_ctrl/tile_rst_n/SI; 34 of 17060 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.062614 ns (at most 0.04455), u_readout/ro_data[62] at 0.53, mean 0.4674; 105 of 259 port registers over
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
                      note: the deck ran on 224 of the die's 1120 windows; --seed draws others
                      note: 374916 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  macros       11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed

(lines shortened; all lines in ``runs/ttag_top_signoff_run21.txt``; the
ring and shift modes read the same slack and skew). Every check but
``slack`` and ``clocks`` passed: the LVS shorts and DRC markers of runs
14 and 18, the grid shorts and the abstract's difference are gone, and
the ECO stage left no slew miss. ``record`` wrote the top's 18 figures
to ``runs/signoff.csv``; power read 168.0 mW (153.7 mW in the macros) and
drop 1.42% (9.9 mV).

Flat timing through the tiles' netlists and parasitics (``make
flat-timing``, 31 minutes a corner at two threads) reads the same::

   slow    func       -15.6       -370.0      45        0.9          0.0       0      121.1       24.1
   fast    func       240.1          0.0       0      -25.0       -197.2      34      327.7        0.4

(columns: setup WNS, TNS and misses, hold WNS, TNS and misses, then the
worst setup and hold slack across a tile's pin). No path across a tile's
pins misses; the worst at FF holds by 0.4 ps, from ``u_tile0``'s
candidate output into the merge.

The hold misses are new against the second run's layout (-3.0 ps on two
scan hops there): 34 endpoints at FF, the worst the scan hop of section
4.19's global route, then the L1A queue's ``head_bcid`` into the
readout's ``req_bcid`` (-17.9 ps). They need delay cells, which a routed
top takes only with an incremental detailed route. On the 2,420-cell cut
of section 4.18 (``scripts/pin_access_probe.tcl``, steps ``eco_route``
and ``eco``, three threads), such a route after ten inserted buffers
spent 5 min 0 s on its first iteration, against 4 min 39 s for the cut's
first route from its guides: the router works through the whole layout
again. On the top that is of the order of the detailed route itself
(7,347 s), and it was not run. The port skew of
105 port registers (62.6 ps against 44.55 ps, 0.11 ps over in run 18)
was not traced; the ECO stage does not touch clock nets.

5. Not Done
===========

The following were not built or not checked, and each stands in the
pending list with its reason where the sign-off command judges it.

- Hold buffers on the routed top for the 34 hold misses at FF, and the
  incremental detailed route they need (section 4.19).
- The port registers' skew at the top (105 of 259 over the 44.55 ps
  window at SS in run 21): not traced.
- Setup at SS on 45 endpoints (-15.6 ps): the flavour-swap ECO stops
  where a path is SLVT from end to end or its four rounds end.
- ``make signoff`` from a clean checkout end to end (the project checks
  after layout were run one by one on the fourth run); the fourth run was
  built by ``make top-backend`` from the floorplan, on the tile's build
  and views of earlier sessions (its views written again with
  ``make tile-views-final -o build/ttag_tile/6_final.odb``).
- The double-width rule and the H-tree of the plan.
