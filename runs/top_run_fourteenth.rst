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

The release run (section 4) built the stage a fourth time, inside ``make
signoff`` from a new clone, and wrote the same ``4_cts.odb``
(``runs/ttag_databases.txt``). Its legal placement and ``4_1_tree.odb``
equal those of releases 1.0 and 1.0.1, and its tile equals release 1.0's.

4. Release Run 1.0.2
====================

The first attempt, ``make signoff SIGNOFF_ARGS="--release --record"``,
stopped after the tile's views, 32 min in, because the sign-off command
refuses to record in a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was started again without ``--record`` from a new clone of
``19d90d3`` into an empty build folder, so that ``record`` compares the
release with ``runs/signoff.csv``. It built both levels, and the tile's
sign-off run read::

   SIGNOFF PASS ttag_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's stages took these routes (run 53 is its tree stage, run 54 its
global route and run 55 its GDS):

=================================================  ================  ================
Figure                                             Release 1.0.1     Release 1.0.2
=================================================  ================  ================
tree stage, mirrored cells                         25,824            25,824
global route after repair, setup SS / hold FF      +10.0 / +13.8 ps  +10.0 / +13.8 ps
detailed route, violations after iteration 0       33,712            33,670
detailed route, first iteration with 0             13th              9th
detailed route, time and peak                      4,350 s, 28.3 GB  5,209 s, 28.4 GB
ECO flavour swaps                                  54                47
flow's final timing, setup SS / hold FF            +6.6 / +6.4 ps    +6.6 / +5.4 ps
=================================================  ================  ================

The router's violations after each iteration were 33,670, 8,712, 6,980,
405, 45, 6, 6, 1 and 0.

To record the new figures, a sign-off run of the top with ``--record`` was
started from a second clone of ``19d90d3`` on the release run's databases,
beside the release run's own sign-off run of the top, flat timing and
checks. Together they ran out of memory, and the kernel ended the release
run's sign-off process (``Out of memory: Killed process ... (python3)
anon-rss:10842336kB``) after ``power``, 34 min into it. ``make signoff``
stopped with exit status 2 after 3 h 00 min. The layout was not at fault.
The sign-off steps of the ``signoff`` recipe that had not run were then
made by hand, in the same clone and build folder, with nothing rebuilt::

   make -j2 signoff-checks SIGNOFF_ARGS=--release
   make -j4 signoff-bad SIGNOFF_ARGS=--release
   make handoff
   make -j4 handoff-checks CHECK_TOP_LEF=build/handoff/ttag_top/ttag_top.lef CHECK_TILE_LEF=build/handoff/ttag_tile/ttag_tile.lef
   make database-sums

Before the stop, every project check of the ``signoff-checks`` phase had
passed on the routed databases (``runs/make_signoff_run55.txt``)::

   [INFO FLW-0060] every tile latency within 590.0 ps, and the spread within 100.0 ps
   PASS vt_share ttag_top: SLVT 13390 of 57936 cells, 23.1 % against 35 %, utilization 68.8 %
   PASS scan_shift ttag_top: 18 chains of 7740/28/2412/1513/... flops shift at 10 ns
   PASS check_floorplan_top 6_final.odb routed: 30 checks
   PASS unit_cells ttag_top: 57936 cells in 14 units and its own, 7768 flops, 4945 inverters behind flops, 13390 SLVT
   PASS flat_timing slow: setup and hold slack positive in func, ring, shift
   PASS flat_timing fast: setup and hold slack positive in func, ring, shift

The sign-off run with ``--record`` took 52 min beside the rest, with a
peak of 14.1 GB, and read::

   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote +6.640 ps of setup slack at SS, +5.425 ps of hold slack at FF,
167.893 mW, 8,073.14 um2 of standard cells and 672,642 um of wire into
``runs/signoff.csv`` (``runs/ttag_top_record_run55.txt``), against
+5.814 ps, +6.028 ps, 167.889 mW, 8,078.14 um2 and 672,786 um for release
1.0. The hold slack is 0.6 ps lower than release 1.0's and 0.9 ps lower
than release 1.0.1's, and it still passes.

The resumed sign-off run of the top with ``--release`` compared the
layout with release 1.0's figures in ``runs/signoff.csv``, before the
record run rewrote them, and read (``runs/ttag_top_signoff_run55.txt``)::

   SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing through the eight tiles read +4.7 ps of setup slack at SS and
+5.4 ps of hold slack at FF, and every project check passed again.
The bad inputs all failed as they must. The hand-off was written, the
LEF check passed on both levels' abstracts and rejected its three broken
copies, and the hand-off SDC check read ``PASS handoff_sdc_check: 8 levels
and modes agree`` and failed on its two bad inputs. The steps made by hand
ended with exit status 0, and ``runs/ttag_databases.txt``,
``runs/ttag_handoff_manifest.txt``, ``runs/ttag_handoff_sdc_check.txt`` and
the latency and boundary reports are theirs.

5. Handling Error
=================

While the resumed steps ran, ``make top-image`` was called in the release
clone with ``SIGNATURES`` pointed at an empty folder, to draw the routed
picture without touching the stage signatures. With no signature to match,
make synthesised both levels again and rebuilt the tile's stages up to the
tree, in the release run's build folder, before the call was stopped
during the tile's route. The rebuilt tile databases equal release 1.0's,
byte for byte, and the two netlists differ from release 1.0.1's only in
the clone's path in their source attributes, so the files that the
sign-off steps read held the same content. Their dates were set back so
that later make calls would not rebuild from them. The tile's stage logs
up to the route were overwritten by those of the rebuild, which is why the
tile's stage times in ``runs/make_signoff_run55.txt`` are taken from the
record written before it. The picture ``runs/ttag_top_route.png`` was
then drawn with the recipe's KLayout command, outside make.
