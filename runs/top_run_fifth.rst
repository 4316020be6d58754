.. ===========================================================================
.. top_run_fifth.rst : top runs 22 to 24, register tree balanced
.. ===========================================================================

=======================
Top Back End, Fifth Run
=======================

1. Cause
========

The fourth run missed the port skew and the spread limit at sign-off
(Top Back End, Fourth Run, section 3). ``scripts/clock_leaf_arrivals.tcl``
writes the clock arrival at SS of every top register, and
``scripts/compare_leaf_arrivals.py`` groups the difference between two such
files by tree. On the fourth run, estimates against the routed extraction
(``runs/ttag_top_leaf_arrivals_run21.txt``)::

   Tree                                       Regs   Before (ps)    After (ps)   Median   SD
   _leaf_u_readout/record_clk                  108   504.9..509.4   459.0..465.1  -45.5   0.9
   clk_regs                                   2056   486.7..575.5   441.5..574.0  -34.4  15.2

Within each gated tree the routed arrivals follow the estimates within 1
to 4 ps, but the trees move by 19 to 46 ps against each other, and the
free tree ``clk_regs`` spreads by 15.2 ps within itself. Its late end is
one branch, ``clknet_3_0_0_clk_regs``, which carries 172 um of wire to 23
leaf buffers in the dense readout region west of the first tile column.
Their inputs see the edge 35 to 82 ps after the branch buffer, where other
branches' leaves see it 5 to 24 ps after theirs. The tree builder ends its
H-tree where a branch covers 15 clusters on average (``CTS-0032``). The
estimates already put that branch last, and the routed layout took the
rest earlier, so the spread grew from 88.8 ps to 132.5 ps.

2. Fix
======

Two steps now follow the tree builder in the tree stage.

- ``flow/top/split_branches.tcl``. A tree net that drives more than ten
  buffers gets copies of its buffer, each driving up to eight loads, split
  along the wider side and placed at the group's centre. The number of
  buffers on each path stays the same.
- ``flow/top/balance_leaves.tcl``. Every leaf buffer whose registers
  arrive more than 8 ps before the 90th percentile of all leaves at SS
  gets a chain of ``BUFx2``, one for each 16 ps of the gap, in rounds
  until no leaf moves. Leaves that also clock a clock gate are left alone.
  The tiles are centred afterwards, as before.

The global-route stage repairs in two passes, because the first pass's
reroute changes the timing again (in the fourth run, hold at FF went from
+10.0 ps to -20.8 ps).

3. Run
======

The fifth run restarts from the fourth run's legal placement through
``make top-backend THREADS=12``. The tree stage (855 s) split 16 nets
with 18 copies, ``clknet_3_0_0_clk_regs`` into four groups, and delayed
the leaves in two rounds::

   [INFO FLW-0046] tree round 0: 527 leaves from 472.7 to 575.5 ps, target 562.1 ps
   [INFO FLW-0047] tree round 0: 376 leaves delayed by 649 buffers
   [INFO FLW-0046] tree round 2: 527 leaves from 554.2 to 577.3 ps, target 562.1 ps

Global route (1,361 s) ended with no overflow. The first repair pass took
setup at SS from -30.3 to -9.8 ps and left hold at -26.5 ps at FF, and the
second pass ended at +0.1 ps setup and +9.8 ps hold. Detailed route
(8,129 s, peak 28.4 GB) was clean after eight iterations. The routed
extraction read -20.2 ps setup at SS and -1.9 ps hold at FF, and after
120 flavour swaps the finish stage read -6.0 ps setup (TNS -48.0 ps) and
-1.9 ps hold (TNS -2.9 ps).

4. Sign-Off
===========

The whole sign-off run (``-j 12 --record``, ``build/so_top_r24``) ran to
its end and recorded setup -0.005979 ns, hold -0.001949 ns and power
167.942 mW in ``runs/signoff.csv``. Its log and reports, with the build
folder, were lost when the machine was replaced, before the verdict line
and the verdicts from ``drc`` on had been read. The verdicts read while it
ran were these.

- ``slack`` open, setup -5.979 ps at SS on 16 of 17,061 endpoints, hold
  -1.949 ps at FF on 2, a scan hop into
  ``u_cand_merge/g_half[0].u_half/list[79]/SI``.
- ``clocks`` open, 21 of 24 items. The port skew now passes, and the
  clock-pin slew at TT is 65.956 ps against 60 ps at
  ``u_trig_out/trig_out_data[11]``, whose leaf drives it about 100 um from
  the leaf's other eight registers.
- Every other check read by then passed, ``lvs`` and ``routing`` among
  them.

The latency report on the final database passed, with a spread of 64.1 ps
at SS (51.7 at TT, 58.2 at FF). The top's scan shift passed.

5. Before and After
===================

The fourth and fifth runs compare as follows.

==============================  ==================  ==================
Figure                          Fourth (run 21)     Fifth (run 24)
==============================  ==================  ==================
spread at SS, tree stage        88.8 ps             58.8 ps
spread at SS, routed            132.5 ps            64.1 ps
port skew at SS                 62.6 ps             passes
setup at SS, sign-off           -15.6 ps            -5.979 ps
hold at FF, sign-off            -25.0 ps            -1.949 ps
hold buffers after the tree     2,884 and 396       2,523 and 364
==============================  ==================  ==================

6. Not Done
===========

The verdict line of this run was lost with its log. Flat timing, the
boundary hold report and the hand-off views were not written from this
layout before it was lost.
