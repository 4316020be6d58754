.. ===========================================================================
.. top_run_fourth.rst : top runs 19 to 21, abstract pins joined
.. ===========================================================================

========================
Top Back End, Fourth Run
========================

1. Cause and Fix
================

The third run's detailed route stalled on M5 end-of-line keep-outs along
the tiles' pin edges (Top Back End, Third Run, section 3). The markers
were reproduced on a cut of its global-routed database
(``scripts/pin_access_probe.tcl``), a window from 205 to 324 um in x and
108 to 131 um in y around ``u_tile1``'s spine edge, routed again at four
threads. After the first iteration the router counted 928 violations, 276
of them M5 keep-outs, about one for each of the 190 M5 pins on that edge.

In the final abstract each M5 pin spans 0 to 0.48 um from the edge, and
the tile's own wire goes on from 0.464 um to 0.515 um or further (the
landing of the V4 via). ``write_abstract_lef`` writes that piece as an
obstruction, and the router's keep-out of any top wire that ends on the pin
reaches it. The router skips a shape only when it belongs to the same pin
polygon as the wire end, which an obstruction never does.

``scripts/abstract_pins.py`` now runs after ``write_abstract_lef``. It
moves every obstruction rectangle that touches a signal pin on the same
layer, or touches one moved before it, into that pin's port. Touching
shapes on one layer are one net in a block that passed LVS, and the script
stops if a rectangle would join two pins. On the tile's final database it
joined 192 rectangles to 192 pins (190 on M5, 2 on M4), and the Liberty
views came out byte for byte as before. The cut routed with this abstract
counted no M5 keep-out::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut           0    213      0      4      0     29      0    276    old abstract
   eolKeepOut           0    201      0      4      0     26      0      0    pins joined

The grid stage also puts ``cut_rows`` ahead of ``pdngen``, so no rail or
via lies over a macro from the start (Top Back End, First and Second Runs,
section 4.2).

2. Run
======

The fourth run (runs 19 to 21) starts from the floorplan through ``make
top-backend THREADS=12``. Stage times were 10 s (floorplan), 215 s (grid,
593 s on whole rows), 261 s, 67 s and 34 s (placement), 1,099 s (tree),
1,554 s (global route), 7,347 s (detailed route), 218 s and 12 s (ECO)
and 233 s (finish).

After the tree, hold repair inserted 2,884 buffers for 1,863 functional
endpoints and 396 for 166 scan hops, ending at +11.1 ps setup at SS and
+0.3 ps hold at FF. Global route ended with no overflow, and its repair
left hold at FF at -20.8 ps on the scan hop from
``u_readout/u_written_flags/written[267]`` into
``u_reset_ctrl/tile_rst_n``, whose capturing leaf arrives 450.0 ps after
the edge against 351.6 ps for the launching leaf.

Detailed routing converged in eight iterations, with 69 M5 keep-outs after
the first against 3,742 in the third run::

   iteration   0       1       2       3     4    5    6    7
   violations  29,683  7,106   5,679   305   33   1    1    0

The ECO's analysis first crashed (signal 11 in
``sta::PathExpanded::expand``), because a setup path search inside its
hold round freed the hold paths. The round now gathers the SLVT stages'
pins first. It then applied 306 swaps, and the finish stage read::

   final      slow  setup WNS   -15.6 ps  TNS     -370.0 ps  hold WNS     0.9 ps  TNS        0.0 ps
   final      fast  setup WNS   235.4 ps  TNS        0.0 ps  hold WNS   -25.0 ps  TNS     -194.8 ps

The routed top has 60,391 cells, 22.5% of them SLVT, at 69.0%
utilization.

3. Sign-Off and Checks
======================

The whole sign-off run (``-j 14 --record``, ``build/so_top_r19``, 57 min,
``runs/ttag_top_signoff_run21.txt``) reads::

   SIGNOFF OPEN ttag_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  slack        setup/func/SS: -0.015555 ns, 45 of 17061 endpoints miss, by 0.37 ns in all
                      hold/func/FF: -0.025018 ns, u_readout/u_written_flags/written[267] to u_reset_ctrl/tile_rst_n/SI; 34 of 17060 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.062614 ns (at most 0.04455), u_readout/ro_data[62] at 0.53, mean 0.4674; 105 of 259 port registers over

The port skew is 62.6 ps against the 44.55 ps window, 18.1 ps over, on
105 of 259 port registers. Every other check passed. The LVS shorts and DRC markers of runs 14 and
18, the grid shorts and the abstract's difference are gone, and the ECO
left no slew miss. Power read 168.0 mW and drop 1.42% (9.9 mV). Flat
timing agrees with the sign-off run (-15.6 ps setup, -25.0 ps hold), and
no path across a tile's pins misses.

The latency report keeps every tile within 590 ps (at most 525.1 ps at SS)
but fails the spread limit, 132.5 ps at SS against 100 ps, where the
second run read 96.4 ps. The late end is the readout's ``ro_data``
registers, the same that set the port skew, on one branch of the register
tree. 175 of the top's hold buffers sit at tile pins. The top's scan shift
passed, and the hand-off was written again, with 299 pin pieces joined in
the top's abstract.

4. Before and After
===================

The second run's route after its ECO (run 18) and the fourth run compare
as follows.

==============================  ==================  ==================
Figure                          Second (run 18)     Fourth (run 21)
==============================  ==================  ==================
detailed route                  5 iterations        8 iterations
LVS shorts                      36                  0
judged DRC markers              2                   0
setup at SS, sign-off           -11.9 ps            -15.6 ps
hold at FF, sign-off            -3.0 ps             -25.0 ps
port skew at SS                 44.664 ps           62.6 ps
spread at SS                    96.4 ps             132.5 ps
cells                           68,245              60,391
==============================  ==================  ==================

5. Not Done
===========

The hold misses need delay cells, which a routed top takes only with an
incremental detailed route. On the 2,420-cell cut such a route after ten
inserted buffers took 5 min 0 s for its first iteration, against 4 min
39 s for the cut's first route, so on the top it would cost about a whole
detailed route, and it was not run. The port skew and the spread were
taken up by the fifth run's tree.
