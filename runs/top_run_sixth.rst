.. ===========================================================================
.. top_run_sixth.rst : top runs 25 to 27, far sinks and route margins
.. ===========================================================================

=======================
Top Back End, Sixth Run
=======================

1. Cause and Fix
================

The build folder of the fifth run was lost with its machine, so the sixth
run builds both levels again from synthesis, the tile at ``-threads 8``
and the top at ``THREADS=12``. Three changes go in, each aimed at one of
the fifth run's misses.

- ``split_far_sinks`` in ``flow/top/split_branches.tcl``. A sink of a leaf
  net farther than ``leaf_sink_reach`` (60 um) from its leaf buffer moves
  to a copy of that buffer, fed from the same net, so the number of
  buffers on every path stays the same. It answers the clock-pin slew at
  TT, whose register lay about 100 um from the other eight of its leaf.
- ``groute_setup_margin`` of 10 ps in the global-route repair, where it
  had been 0, because the fifth run's detailed route took setup from
  +0.1 to -20.2 ps.
- ``groute_scan_hold_margin`` of 15 ps for the scan hops in that repair,
  where it had been 10 ps, because both hold misses left after the fifth
  run's ECO were scan hops.

The tree and global-route stages also report the 20 largest clock-pin
transitions of the top's registers (``report_clock_pin_slews``).

2. Run
======

The tile reproduced its signed-off figures (finish at +93.3 ps setup at SS
and +16.9 ps hold at FF, detailed route 949 s). The far-sink step moved
10 sinks of 9 leaf nets, among them one of each leaf of
``u_trig_out/data_clk``::

   [INFO FLW-0048] clknet_3_5__leaf_u_trig_out\/data_clk: 1 sinks beyond 60 um moved to 1 copies of clkbuf_3_5__f_u_trig_out\/data_clk
   [INFO FLW-0046] tree round 0: 535 leaves from 472.7 to 575.6 ps, target 561.3 ps
   [INFO FLW-0047] tree round 0: 390 leaves delayed by 602 buffers

Global route (run 26) ended with no overflow at 17.76% of the resources,
and its two repair passes read::

   global     slow  setup WNS   -25.0 ps  TNS     -876.8 ps  hold WNS   -23.7 ps  TNS      -83.5 ps
   global     fast  setup WNS   203.9 ps  TNS        0.0 ps  hold WNS   -17.4 ps  TNS     -563.4 ps
   repaired   slow  setup WNS     9.5 ps  TNS        0.0 ps  hold WNS    20.7 ps  TNS        0.0 ps
   repaired   fast  setup WNS   219.8 ps  TNS        0.0 ps  hold WNS    14.7 ps  TNS        0.0 ps

Detailed route (run 27, 3,269 s, peak 27.6 GB) was clean after eight
iterations. The ECO applied 67 swaps, and the finish stage reads::

   final      slow  setup WNS     5.1 ps  TNS        0.0 ps  hold WNS    15.1 ps  TNS        0.0 ps
   final      fast  setup WNS   228.5 ps  TNS        0.0 ps  hold WNS    -0.4 ps  TNS       -0.4 ps

The one hold miss at FF is from the input port ``scan_in[0]`` into
``u_readout/u_hold_fifo/g_entry[2].entry_bits[135]``. The latency report
passes with a spread of 77.1 ps at SS (51.2 at TT, 48.5 at FF), and the
top put 70 of its 2,041 hold buffers at the tiles' pins.

3. Sign-Off
===========

The whole sign-off run (``-j 13 --record``, ``build/so_top_r27``, 1,424 s,
``runs/ttag_top_signoff_run27.txt``) reads::

   SIGNOFF FAIL ttag_top (not signed off): 24 passed; failed: power, ir, clocks, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` is open on one hold endpoint at FF in each mode, -0.092 ps, from
``scan_in[0]``. Every design item of ``clocks`` passed, and the check
failed on a pending row with nothing under it, which was removed.
``power``, ``ir`` and ``levels`` ended in error because the new build
folder did not yet hold the tile's sign-off report. After the tile's
sign-off run (SIGNOFF PASS), ``signoff run --only power,ir,levels``
passed all three. The one miss left is the hold endpoint.

4. Before and After
===================

The fifth and sixth runs compare as follows.

================================  ==================  ==================
Figure                            Fifth (run 24)      Sixth (run 27)
================================  ==================  ==================
global route, repaired (SS, FF)   +0.1 / +9.8 ps      +9.5 / +14.7 ps
routed extraction (SS, FF)        -20.2 / -1.9 ps     -7.6 / -0.4 ps
finish setup at SS                -6.0 ps             +5.1 ps
clock-pin slew at TT              65.956 ps           passes
spread at SS                      64.1 ps             77.1 ps
================================  ==================  ==================

5. Not Done
===========

No flat timing or hand-off of this layout is recorded. The scan
input port's hold path was taken up by the seventh run.
