.. ===========================================================================
.. top_run_fourteenth.rst : mirroring order and release 1.0.2
.. ===========================================================================

==========================================
Top Mirroring Order, Release 1.0.2
==========================================

1. Cause
========

The top's tree stage ends with a legal placement and the placer's
mirroring pass, which flips a cell about its vertical axis where the sum of
its nets' half-perimeters does not grow. Four builds of the stage from the
same placement gave four results (Top Rebuild Repeatability, Release
1.0.1). Their logs agree up to the pass, and the placement before it is
the same in each (HPWL 602,269.8 um).

=============================================  ========  ============  ==================
Build of the tree stage                        Mirrored  HPWL after    ``4_cts.odb``
=============================================  ========  ============  ==================
release 1.0 (run 43)                           25,825    593,723.3 um  ``020214e196436f89``
release 1.0.1 (run 49)                         25,824    593,723.1 um  ``26a35918ce601aa4``
two builds with the database saved before the  25,825    593,723.5 um  ``64f58483ca4602a2``
pass, side by side
=============================================  ========  ============  ==================

The installed pass (``dpl::OptimizeMirroring``) keeps the nets' boxes in a
hash map keyed by the nets' addresses in memory. It lists the boxes in the
map's order, sorts them by length with a sort that is not stable, and tries
the cells on the boxes' edges in that order, each decision depending on
those made before it. Nets of equal length are therefore taken in an order
set by where the allocator put them, which changes with the process's
allocation history and with address randomisation. The rest of the stage
repeats: ``4_1_tree.odb`` and the placement before the pass were equal in
every build.

``scripts/mirror_probe_stage.tcl`` runs the tree stage and saves each
legal placement, so that the last one saved is the placement before the
pass (SHA-256 ``23e3cbc925bc7810``, the same in every build that saved it).
``scripts/mirror_probe.sh`` runs the pass in a fresh process on that one
saved placement under five allocator settings, which move the nets in
memory and change nothing else, three times over
(``runs/ttag_top_mirror_probe.txt``). The tool's pass gave three results in
15 processes, among them the databases of release 1.0.1's tree stage and
of the two builds above. The same setting did not always give the same
result.

2. Fix
======

``flow/common/mirror.tcl`` makes the same moves by the same rule, but takes
the nets by length and then by name, so no address enters the order. It
replaces the tool's pass at all four places where the flow called it: the
legal placement and the tree stage of both levels. The tile's two stages
and the top's legal placement had repeated so far, but have the same
hazard.

=====================================  ===================  ===================
Stage                                  Tool's pass          Project's pass
=====================================  ===================  ===================
tile, legal placement                  7,849 mirrored       7,849, database
                                                            equal
tile, tree                             10,622 mirrored      10,622, database
                                                            equal
top, legal placement                   23,970 mirrored      23,970, database
                                                            equal
top, tree                              25,824 or 25,825     25,824, HPWL
                                                            593,722.9 um
=====================================  ===================  ===================

At three of the four places the new pass writes the database that the
tool's pass wrote in every build so far, so the tile and the top's legal
placement are unchanged. At the top's tree stage it gives 25,824 mirrored
cells and 593,722.9 um, the shortest of the four results, in 11 s. The
tree stage's timing after repair is unchanged (+11.9 ps setup at SS,
+8.3 ps hold at FF).

3. Two Builds of the Tree Stage
===============================

The top's tree stage was built three times from release 1.0.1's legal placement
with the new pass, each with the stage's own script at 12 threads in a new
clone. One build ran with the allocator setting
``glibc.malloc.tcache_count=0``, under which the tool's pass had given
another result. A third build, with
``scripts/mirror_probe_stage.tcl``, saved the placement before the pass on
the way. All three wrote ``4_cts.odb`` with SHA-256 ``2a14e9a29f36ed65``,
the database that the probe's new pass wrote from the saved placement.

RELEASE-RUN-TREE

4. Release Run 1.0.2
====================

RELEASE-RUN
