.. ===========================================================================
.. top_run_eighth.rst : top runs 31 and 32, H-tree trial
.. ===========================================================================

========================
Top Back End, Eighth Run
========================

1. Tree
=======

The plan's top tree enters at the southwest corner, runs to the spine's
centre and reaches four column taps through a two-level H-tree on M6 and
M7, under a double-width rule with repeaters about every 150 um
(Minicoy-TTAG Implementation Plan, section 2). ``flow/top/htree.tcl``
builds it in the tree stage when ``TOP_CLOCK_HTREE=1``.

- A BUFx16f root at the ``clk`` port (x = 21 um), a repeater where the
  trunk meets the spine's centre line (y = 96 um), one 150 um east of it,
  and the centre buffer at x = 320 um.
- Two branch buffers half-way between each pair of columns, and four tap
  buffers at the columns' clk pins (x = 152, 264, 376 and 488 um).
- Every sink of ``clk`` moves to its column's tap. 1,035 of the 2,093
  sinks lie in the SRAM strip west of the first column, which the plan
  did not assume, so they get a fifth tap fed from the first branch level.
  The taps carry 472, 345, 228, 13 and 1,035 sinks.
- The rule ``htree_2w2s`` (double width and spacing on M6 and M7) on the
  six trunk and branch nets, then ``clock_tree_synthesis -clk_nets`` with
  the five tap nets, the clock gates' outputs and ``ring_clk``.

Without the net list the builder started again from the port and buffered
the trunk as trees of its own. In a tree-stage trial at ``-threads 4`` the
top's registers then arrived at a median of 690.2 ps at SS, against
586.4 ps with the list and 561.1 ps for the stock tree.

2. Run
======

The eighth run started from the seventh run's legal placement at
``THREADS=14``. The tree stage (run 31, 918 s) met timing with fewer hold
buffers than the seventh run (1,622 and 216, against 2,130 and 378) but
needed 1,499 leaf delay buffers, because the builder does not balance the
gated branches against the free ones when given a net list::

   [INFO FLW-0046] tree round 0: 540 leaves from 413.9 to 590.9 ps, target 587.2 ps
   [INFO FLW-0047] tree round 0: 461 leaves delayed by 1485 buffers
   repaired   slow  setup WNS    11.5 ps  TNS        0.0 ps  hold WNS    24.6 ps  TNS        0.0 ps
   repaired   fast  setup WNS   215.4 ps  TNS        0.0 ps  hold WNS     9.5 ps  TNS        0.0 ps

The router takes one layer range for all clock nets above the leaves and
none for a single net. With the clock range at M6 to M7, global route was
still in overflow after 30 iterations, dropped the rule from one net
(GRT-0273) and was stopped. Typing the 1,710 inner clock nets as signal
nets changed nothing, since the router types every net of the timer's
clock network as a clock net (GRT-0019, 2,280 clock nets). With the
seventh run's range (M4 to M7) the route converged with no overflow
(run 32) at -46.8 ps setup at SS and -39.0 ps hold at FF before repair.

On the route's guides (``scripts/htree_layers.py``) the six trunk and
branch nets ran on M4 and M5 only. Timed on the same route's parasitics,
each 150 um trunk segment took 54 to 97 ps at SS, the taps were reached at
386.4 to 427.7 ps, and the top's registers arrived at 621.6 to 692.9 ps
(median 641.6 ps). The tiles' registers would reach about 650 to 663 ps
against the 590 ps limit. Two incremental reroutes of the trunk nets alone
with the range at M6 to M7 rerouted nothing (GRT-0009). The run was
stopped in its second repair pass, and the seventh run's databases were
put back.

3. Before and After
===================

The stock tree and the H-tree compare as follows at SS.

===============================  ==================  ==================
Figure                           Seventh (stock)     Eighth (H-tree)
===============================  ==================  ==================
registers' median, tree stage    561.1 ps            588.5 ps
clk sinks, tree stage            465.8 to 580.0 ps   476.5 to 613.6 ps
leaf delay buffers               682 (trial)         1,499
global route before repair       -23.8 / -17.6 ps    -46.8 / -39.0 ps
top's registers, global route    -                   621.6 to 692.9 ps
===============================  ==================  ==================

4. Not Done
===========

The run did not reach detailed routing, and ``TOP_CLOCK_HTREE`` stayed 0.
The trunk needed its nets on M6 and M7 by other means, which the ninth run
took up. The tool lines are in ``runs/ttag_top_htree_trial.txt``.
