.. ===========================================================================
.. top_backend.rst : top back-end flow, power grid and clock tree
.. ===========================================================================

================
Top Back End Run
================

1. Flow
=======

The top runs from synthesis to GDS with ``make top-all``. Every stage is an
OpenROAD script that saves its database in ``build/ttag_top/``, so a later
run can restart from the last one. Timing after the tree is repaired at the
slow (SS) and the fast (FF) corner together. The stages are listed below
with their times in the second run (``-threads 8`` up to global route,
``-threads 10`` for detailed routing).

===================  ==============================  ==========================================  ============
Stage                Script                          Content                                     Time
===================  ==============================  ==========================================  ============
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
``5_3_eco``          ``flow/top/eco.tcl``            grid laid again, flavour swaps              211 s, 11 s
``6_final``          ``flow/top/finish.tcl``         fill, DEF, netlist, SPEF, final timing      209 s
GDS                  ``def2stream.py``               cells, tile GDS, empty SRAM cells           28 s
===================  ==============================  ==========================================  ============

The first four rows are the first run's, whose databases the second run
kept, and the last three are run 18's at ``-threads 14``. The power stage
is mostly ``check_power_grid``, about five minutes a net on the M1 and M2
rails. Later runs give their own times in their records.

2. Power Grid
=============

``flow/top/drop.tcl`` estimates the drop as the sign-off analysis makes
it. Every bump is a source the width of its M9 strap at the bump centres,
and the layers take the kit's sheet resistances. The load is the default
activity at TT with 9 mW for each tile and 2 mW for each SRAM, about
142 mW in all. With the first grid VSS read 3.69%. The whole die sat 12 to
25 mV down, which is the M8 and M9 mesh spreading each bump's current over
25 um, and the centre merge and the readout stood a further 5 to 8 mV
above their surroundings, which is the local mesh.

The pitches were changed as below. Every pitch is that of one net's
straps. M9 runs on a 10 um pitch, which divides 50 um, so a strap of each
rail lies under every bump column. The deck allows M8 and M9 2 um at most
and wants 1 um between wide straps, which sets 1.8 um at 5.6 um.

=====  ===================  ===================  ======================================
Layer  Before (um)          After (um)           Reason
=====  ===================  ===================  ======================================
M5     0.12 at 4.32         0.12 at 2.16         local drop at the merge and readout
M6     0.288 at 8.64        0.288 at 4.32        same
M7     0.544 at 10.8        0.544 at 5.4         same, and more vias to the tiles
M8     1.6 at 10.0          1.8 at 5.6           spreading from the bumps
M9     1.6 at 50.0          1.8 at 10.0          spreading from the bumps
=====  ===================  ===================  ======================================

The variants were run on the same placed top, with the worst VSS drop
listed below.

==================================================  ==============
Grid                                                VSS drop (%)
==================================================  ==============
first grid                                          3.69
M8 and M9 denser                                    2.59
and M7 at 5.4, M8 at 5.6                            1.77
and M5 at 2.16                                      1.65
and M6 at 4.32 (chosen)                             1.43
==================================================  ==============

On the placed top of the final grid the estimate reads::

   Net              : VDD
   Percentage drop  : 1.04 %
   Net              : VSS
   Percentage drop  : 1.41 %

The worst VSS points are the west SRAMs and the southwest corner, 40 to
60 um from the nearest VSS bump, so the bump pattern sets what remains.
pdngen warns 794 times that it could not place an M5 to M6 via, all at
the core's north and south edges, where the M6 straps are cut to slivers.

3. Clock Tree
=============

3.1 Build
---------

The tree is the plan's trunk and two-level H-tree (``flow/top/htree.tcl``,
the default since the tenth run). A BUFx16f trunk runs from the southwest
``clk`` pin with repeaters at most 150 um apart, north on M7 and east
along the spine on M6 to its centre, and branches on M6 reach the four
column taps and a fifth tap for the SRAM strip. The tree builder builds
below each tap. The trunk and branch nets are routed on M6 and M7 by
lifting their global-route segments, under a rule of triple width and
double spacing, because the deck forbids the plan's double width where a
wire ends or turns (Top Back End, Ninth Run, section 3).

``TOP_CLOCK_HTREE=0`` builds the seventh run's stock tree instead. It has
BUFx16f at the root and BUFx12f and BUFx16f in the tree, with sink
clustering, the tiles on the builder's macro tree, crowded branches split,
far sinks moved, early leaves delayed and tiles centred. It was signed off
too.

3.2 SRAM clocks
---------------

The SRAM clock pins are taken off before the tree is built, since the
builder would put them on the tiles' macro tree. Each is then hung on the
register tree by a copy of the nearest ungated leaf buffer at the SRAM's
pin. Fed from that leaf's own input, the SRAM at (18, 190) um was clocked
at 594 ps, after every register that writes it::

   419.10         network latency g_column[1].u_jet_xbar/trip_jet2[14]$_DFF_P_/CLK
          593.64 network latency u_readout/g_bank[0].g_macro[0].u_sram/u_ram/clk

Fed one level higher, the SRAMs lie inside the registers' range.

3.3 Latency report
------------------

``scripts/tile_clock_latency.tcl`` gives the latency of each tile's
registers (port to tile pin, plus the view's internal insertion) and the
spread over every register of the hierarchy, against 590 ps and 100 ps.
``runs/ttag_top_clock_latency.txt`` holds the tenth run's routed and
extracted figures.

4. Records
==========

Each back-end run that decided something has a record of its own, listed
below.

==========================  ===========  ===============================================
Record                      Runs         Content
==========================  ===========  ===============================================
``top_run_second.rst``      10 to 14,    tile views, reset fan-out, hold repair, tile
                            18           centring, first route, flat timing, first
                                         sign-off, flavour-swap ECO, grid over macros
``top_run_third.rst``       15 to 17     scan stitched by clock leaf, route stalled on
                                         M5 keep-outs
``top_run_fourth.rst``      19 to 21     abstract pins joined, LVS and DRC clean, port
                                         skew and spread missed
``top_run_fifth.rst``       22 to 24     register tree's late branch split, leaves
                                         delayed
``top_run_sixth.rst``       25 to 27     far sinks, global-route margins
``top_run_seventh.rst``     28 to 30     scan port hold margin, flip-flops in the ECO,
                                         SIGNOFF PASS, ``make signoff`` on run 30
``top_run_eighth.rst``      31, 32       H-tree trial, trunk routed on M4 and M5
``top_run_ninth.rst``       33, 34       trunk lifted to M6 and M7, double width fails
                                         DRC
``top_run_tenth.rst``       35 to 37     triple width, SIGNOFF PASS
==========================  ===========  ===============================================

Earlier versions of this record held every run in sections 4.1 to 4.26,
which flow scripts and some tool-line excerpts still cite. Sections 4.1 to
4.9, 4.12 to 4.15 and 4.17 are now in the record of the first and second
runs, 4.10, 4.11 and 4.16 in the third run's, and 4.18 and 4.19 in the
fourth run's. Sections 4.20 to 4.23, 4.25 and 4.26 are the records of the
fifth to tenth runs in that order, and 4.24 is section 4 of the seventh
run's.

5. Not Done
===========

The items below were not built or not checked. Each stands in the pending
list with its reason where the sign-off command judges it.

- ``make signoff`` in one invocation from a clean checkout. It ran once on
  the seventh run's build folder with nothing to rebuild (Top Back End,
  Seventh Run, section 4), and the tenth run's parts were run one by one.
- The verdict line of the fifth run's whole sign-off run, lost with its
  log.
- The plan's double-width rule on the trunk, which the deck forbids where a
  wire ends or turns. The signed-off tree carries triple width.
