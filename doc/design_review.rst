.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=============
Design Review
=============

1. Findings
===========

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below was shown with a
failing case. The table gives the fix that the plan and the specification
took, and the testbench run or flow run that covers it. Runs named
``test=...`` are runs of the top-level testbench (see :doc:`verification`).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Readout addressed by the crossing ID's low 9 bits. IDs run 0 to 3563,
       so ID 0 overwrites ID 3072 after 492 crossings.
     - high
     - Records are placed by position, advanced per crossing by the ID step
       modulo ``ORBIT``. Requests are located by age.
     - ``test=orbit``: ages 500 to 511 across the 3563 to 0 wrap, all
       returned unflagged.
   * - R2
     - Record written in two parts. A read between them returns one
       crossing's jets with another's result, and a reset between them leaves
       a mixed record.
     - high
     - All three macros of a bank are written at one edge. Jets wait in a
       hold FIFO. Every record carries its position as a tag.
     - ``test=collide``: age 511 with ``ro_ready`` low, a read that meets a
       write, and ``rst_n`` between a first beat and its result.
   * - R3
     - Macro contents survive reset and scan. An L1A for an unwritten ID
       returns stale words as valid.
     - medium
     - Requests at or beyond the positions written since reset are flagged
       with no read. The macro enable is held low during scan shift.
     - ``test=rst_core``: L1A in the first accepted cycle after reset and for
       unwritten IDs; gate-level runs of the sign-off command from random and
       all-ones starts.
   * - R4
     - ``ring_rst_n`` does not stop the ring, so the done flag can come early,
       late or never.
     - medium
     - Every segment shifts only with ``ring_en`` and its registered
       ``ring_rst_n`` high.
     - ``test=rst_ring``: ring reset in mid-load, reload, read-back through
       ``ring_out``.
   * - R5
     - Port registers spread over the 100 ps skew allowance miss the 44 ps
       window around the mean arrival.
     - medium
     - All top registers, port registers included, are balanced to the tile
       registers within 40 ps.
     - Clock report of the routed top and the sign-off ``clocks`` check.
   * - R6
     - Eleven compare-exchange levels of about 365 ps do not fit in four
       cycles.
     - high
     - Merge tree in six cycles with two levels a cycle, tile pipeline of 18
       stages, front end of three cycles. Latency stays at 62.
     - Placed timing of the merge at SS, and ``FIGURE latency_cycles`` of
       ``test=workload``.
   * - R7
     - Spine wires undercounted; the worst cut carried about 1,100 wires.
     - medium
     - ``pair_select`` sits beside the centre merge and a candidate carries
       its jet numbers and no index (24 bits with a valid bit).
     - Global-route congestion map of the placed top, with no overflow.
   * - R8
     - Clock insertion to the far tile on M4 and M5 exceeds 590 ps.
     - medium
     - Trunk and H-tree on M6 and M7 with a double-width rule and large
       repeaters.
     - Per-tile clock latency report and skew from the routed top.
   * - R9
     - Bare register pairs at the tile boundary miss hold by about 80 ps at
       FF.
     - medium
     - Boundary skew held to the 40 ps window of R5, leaving about 20 ps of
       padding per bit.
     - Flat timing through all eight tiles at FF, with the hold buffers per
       tile reported.

2. Second Review
================

A second reading of the plan and the requirements found three more cases.
They are listed below with the same columns.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Records placed by a count of received crossings, with requests located
       by ID age. After crossings 100, 101, 103 and 104 an L1A for 100 reads
       crossing 99 and is flagged, and so is every crossing older than the
       gap.
     - high
     - The position advances by the ID step modulo ``ORBIT``, every
       record carries its position as a tag, and each write clears the
       written flags of the positions that its step passes over, so a
       skipped position is unavailable and never returned as data.
     - ``test=readout`` on the ``gaps`` case: L1A for 100 after 100, 101,
       103, 104 returns 100's record.
   * - S2
     - A one-cycle ``rst_n`` pulse clears the tiles one edge after the top
       logic leaves reset. A tile's stale list reaches the merge and a
       discarded crossing gives a trigger object and a record.
     - high
     - The top holds its own logic in reset for four edges after every edge
       that samples ``rst_n`` low, past the tiles' reset edge, and accepts no
       port transfer until then.
     - ``test=rst_core``: one-cycle ``rst_n`` pulse in mid-traffic, first
       beat and L1A at R + 3 (ignored) and R + 4 (accepted).
   * - S3
     - Candidate lists cannot mark empty entries. With one candidate of
       score -20 in a crossing, 31 empty entries holding old or zero scores
       rank above it.
     - medium
     - Every entry carries a valid bit, cleared at the start of each crossing.
       Empty entries rank below every candidate and are never selected.
     - ``test=sparse``: only jets 0 to 2 present, one candidate of score -20;
       crossings with no disjoint pair.

3. Checked Without Fault
========================

The first review recomputed the crossbar width, the slot count, the record
layout, the latency sum, the tile area and pin counts, the SRAM pin escape
and read timing, and the IR split, and found them consistent. These were
hand estimates, and nothing was run for them.

4. Results
==========

Each finding's run is listed below with its outcome on the current design.
Bench runs are those of the sign-off command's ``bench`` check, which passed
all ten runs (14 of 14 items) on the RTL of the freeze. Layout figures are
from the top back-end run that each row names (see the run table), routed
and extracted unless an estimate is named.

.. list-table:: Results of the review runs
   :header-rows: 1
   :widths: 6 30 14 50

   * - No.
     - Run
     - Outcome
     - Figure
   * - R1
     - ``test=orbit``
     - pass
     - Ages 500 to 511 across the wrap of the crossing ID, returned unflagged.
   * - R2
     - ``test=collide``
     - pass
     - The three cases return the records that the scoreboard expects.
   * - R3
     - ``test=rst_core``, gate-level runs
     - pass
     - Unwritten addresses flagged with no read. The sign-off command's
       gate-level runs of the final netlist, from random and all-ones
       starts, passed all 20 of their items.
   * - R4
     - ``test=rst_ring``
     - pass
     - After a ring reset in mid-load and a reload, the read-back through
       ``ring_out`` equals ``config.mem``.
   * - R5
     - Clock report of the routed top and the sign-off ``clocks`` check
     - pass (port skew)
     - Tenth run (run 37, H-tree) and seventh run (run 30, stock tree):
       each whole sign-off run's ``clocks`` check passes all 24 of its
       items, port skew and clock-pin slew included; in the seventh, after
       the tree's crowded branches were split, its early leaves delayed
       and its far sinks moved to copies of their leaf buffers.
       The fourth run (run 21) had missed the port skew by 18.1 ps, 105 of
       259 port registers outside the 44.55 ps window at SS.
   * - R6
     - Placed timing of the merge, ``FIGURE latency_cycles``
     - pass
     - Setup +9.3 ps at SS after the tree, latency 62 in every crossing.
   * - R7
     - Global-route congestion of the top
     - pass
     - No overflow on M2 to M7, 17.84% of the resources used.
   * - R8
     - Per-tile clock latency report
     - pass
     - Release 1.0.3 (run 65), routed and extracted: tiles' registers at
       most 564.0 ps and the top's at most 567.1 ps at SS, spread 57.1 ps
       (53.1 at TT, 55.5 at FF), after the tree's delay chains were sized
       by their buffer's measured delay and the readout macros' clock pins
       delayed (Top Clock Spread Rebalanced, Release 1.0.3). The readout
       mend's first layout (run 59) read 106.0 ps at SS and failed.
       Release run (run 45), routed and extracted: tiles' registers at
       most 559.8 ps and the top's at most 557.4 ps at SS, spread 76.6 ps
       (51.1 at TT, 40.3 at FF) (Both Levels, Release Run, section 4).
       Eleventh run (run 41), routed and extracted: tiles' registers at
       most 556.9 ps and the top's at most 554.0 ps at SS, spread 64.1 ps
       (53.6 at TT, 58.6 at FF) (Both Levels, Eleventh Run, section 4).
       Tenth run (run 37), the plan's trunk and H-tree on M6 and M7,
       routed and extracted: every tile's registers at most 558.9 ps and
       the top's at most 555.7 ps at SS against 590 ps, and a spread of
       66.5 ps over the hierarchy at SS (44.9 at TT, 46.7 at FF) against
       100 ps; its whole sign-off run reads SIGNOFF PASS (Top Back End,
       Tenth Run, section 3). The rule is triple width, not the plan's
       double width: the deck forbids twice the minimum width on M6 and
       M7 where a wire ends or turns (M6.W.3, M7.W.3), which failed the
       ninth run's sign-off (Top Back End, Ninth Run, section 3). The
       eighth run, with the trunk routed on M4 and M5, put the top's
       registers at 621.6 to 692.9 ps on global-route parasitics (Top
       Back End, Eighth Run, section 2). The seventh run's stock tree
       (run 30, still built with ``TOP_CLOCK_HTREE=0``) read 569.1, 572.9
       and 82.8 ps.
   * - R9
     - Flat timing at FF, hold buffers per tile
     - pass
     - Release 1.0.3 (run 65): flat timing holds at FF in every mode,
       +6.6 ps at worst, and 5 of the top's 1,826 hold buffers sit at the
       tiles' pins (``runs/ttag_top_flat_timing_run65.txt``,
       ``runs/ttag_top_boundary_hold.txt``).
       Release run (run 45): flat timing holds at FF in every mode,
       +6.0 ps at worst, and 7 of the top's 1,609 hold buffers sit at the
       tiles' pins (Both Levels, Release Run, section 4).
       Eleventh run (run 41): flat timing holds at FF in every mode,
       +8.9 ps at worst, and 7 of the top's 1,842 hold buffers sit at the
       tiles' pins (Both Levels, Eleventh Run, section 4).
       Tenth run (run 37): flat timing of the routed and extracted top
       through all eight tiles holds at FF in every mode, +8.8 ps at
       worst, as the sign-off run reads through the views (+8.750 ps);
       the worst path across a tile's pin holds by 15.1 ps (``u_tile0``'s
       candidate output into the merge). The top put 5 of its 1,998 hold
       buffers at the tiles' pins (Top Back End, Tenth Run, section 3).
       The seventh run read +1.4 ps, 3.3 ps and 124 of 2,081.
   * - S1
     - ``test=readout`` on the ``gaps`` case
     - pass
     - The L1A for 100 returns crossing 100's record.
   * - S2
     - ``test=rst_core``
     - pass
     - First beat and L1A at R + 3 ignored, at R + 4 accepted.
   * - S3
     - ``test=sparse``
     - pass
     - The objects of the one-candidate crossing and of the crossings with
       no disjoint pair equal the model's.


5. Closure Findings
===================

A reading of the signed-off layouts and their checks found the gaps
below. Each has its own run.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by, outcome
   * - C1
     - Every mode of both levels held ``scan_en`` by case analysis, so its
       tree to every SE pin, every clock gate's test enable and every tile
       pin was timed nowhere.
     - The shift mode leaves ``scan_en`` free with its port budget, at the
       100 MHz test clock. The flow checks its hold from the same budget,
       and the views are written without a ``scan_en`` exception, so the
       tile's views carry its arcs (``doc/plan.rst``, section 5).
     - Sign-off ``slack`` in the shift mode at SS and FF at both levels,
       and the flat-timing shift report. Pass in the release run (run
       45): top shift setup +215.2 ps at SS, paths from ``scan_en``
       +5,055.5 ps setup at SS and +44.2 ps hold at FF. The flat bad
       input, which holds ``scan_en`` again, fails.
   * - C2
     - The project's reset, scan and SLVT checks read the placed
       databases, so the tree's, the repair's and the ECO's cells were not
       counted.
     - Every check reads the routed database after the ECO, or its
       netlist.
     - ``make project-checks`` in the release run: all pass, and every
       bad input fails (``doc/checks.rst``).
   * - C3
     - The floorplan check covered the tile only.
     - ``scripts/check_floorplan_top.py`` holds the placed and routed top
       to its floorplan and scan targets.
     - ``make check-floorplan-top`` in the release run: 29 and 30 items
       pass, and the south row turned to R0 fails.
