.. ===========================================================================
.. top_run_third.rst : top runs 15 to 17, scan stitched by leaf
.. ===========================================================================

=======================
Top Back End, Third Run
=======================

1. Cause
========

The densest bins of the second run's ``5_1_groute`` lie west of the first
tile column (x = 80 to 100 um, y = 50 to 120 um) at 0.81 to 0.94 against a
median of 0.30, each with 150 to 290 hold buffers. Of the 2,641 hold
buffers there, 2,525 end on the ``SI`` pin of a ``u_readout`` flop, and
over the whole top 9,759 of the 11,959 end on an ``SI`` pin. The scan
hops, not the functional paths, set both the hold repair's time and the
crowding.

``scripts/scan_hold_probe.tcl`` counts the ``SI`` pins by hold slack at FF
on the second run's ``4_1_tree``, before hold repair, then stitches the
chains again by clock leaf net (``order_by_leaf`` in
``flow/common/scan_stitch.tcl``) and counts again::

   [INFO FLW-0070] as stitched: SI pins under 0/5/10/20/30 ps of hold slack: 949/1307/2063/5303/7064
   [INFO FLW-0071] by clock leaf: SI pins under 0/5/10/20/30 ps of hold slack: 100/126/170/4422/6826

Chains stitched by location cross leaves, and gated and free branches, at
almost every hop. A hop between two flops of one leaf still has only 10 to
20 ps of slack at FF, so the flow's 20 ps margin would pad most of them.

2. Fix
======

The chains are stitched again by clock leaf after the tree, and the scan
hops, whose launch and capture share the leaf, are repaired with their own
10 ps hold margin in a second pass after the functional endpoints. A
first trial from the second run's placement (``TOP_SCAN_BY_LEAF=1``) was
stopped after the tree stage. The tree stages compare as follows.

=====================================  ===============  ===============
Tree stage                             Second run       Trial
=====================================  ===============  ===============
hold endpoints found                   6,728            1,420 and 171
hold buffers inserted                  8,197            1,114 and 411
SS setup, repaired                     +9.3 ps          +8.0 ps
FF hold, repaired                      +9.2 ps          +3.8 ps
design area                            72,270 um2       71,707 um2
stage time                             3,390 s          1,140 s
=====================================  ===============  ===============

Leaf stitching became the flow's default.

3. Run
======

The third run (runs 15 to 17) starts from the floorplan with the routed
tile's abstract and leaf stitching. Stage times at ``-threads 8`` were
593 s (grid), 294 s, 63 s and 37 s (placement), 1,691 s (tree) and
1,528 s (global route). The tiles were centred within 6.8 ps of the top
registers' median of 530.0 ps, and hold repair inserted 3,483 and 456
buffers::

   repaired   slow  setup WNS     9.7 ps  TNS        0.0 ps  hold WNS    19.2 ps  TNS        0.0 ps
   repaired   fast  setup WNS   231.8 ps  TNS        0.0 ps  hold WNS     6.2 ps  TNS        0.0 ps

Global route ended with no overflow. Its repair left setup at -12.3 ps at
SS and three hold paths at FF under zero, the worst -4.5 ps.

Detailed routing at ``-threads 10`` did not converge. After 10 iterations
and 2 h 55 min it stood at 2,430 violations, 2,426 of them M5 end-of-line
keep-outs, and it was stopped without writing its database::

   iteration   0       1       2      3      4      5      6      7      8      9
   violations  25,884  10,646  9,790  2,899  2,557  2,514  2,444  2,435  2,434  2,430

The second run, routed with the post-tree abstract, had reached zero in
five iterations. The final abstract has 310 M5 obstruction rectangles
against 77, and 232 of them lie within 0.5 um of the tile's edge, mostly
short stubs from 0.464 to 0.515 um beside or on the inner ends of the M5
pins (for example ``RECT 2.256 0.464 2.28 0.515``). A top wire that ends
on a pin next to such a stub breaks the M5 keep-out, and the router can
move neither. The fix went into the tile's abstract for the fourth run.

4. Before and After
===================

The second and third runs compare as follows.

==============================  ==================  ==================
Figure                          Second (run 14)     Third (run 17)
==============================  ==================  ==================
tile abstract                   post-tree           final
scan stitching                  by location         by leaf
hold buffers after the tree     8,197               3,483 and 456
global route, setup at SS       -12.5 ps            -12.3 ps
global route, hold at FF        +9.0 ps             -4.5 ps
detailed route                  0 after 5           2,430 after 10
==============================  ==================  ==================

5. Not Done
===========

The stalled route's markers were not written out, so their places are
inferred from the layer, the rule and the abstract, not read. The log is
kept as ``build/ttag_top/run4_detail_route.log`` outside the repository.
