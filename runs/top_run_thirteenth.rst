.. ===========================================================================
.. top_run_thirteenth.rst : rebuild repeatability and release 1.0.1
.. ===========================================================================

==========================================
Top Rebuild Repeatability, Release 1.0.1
==========================================

1. Cause
========

A repeat of the release run, one ``make signoff`` from a new clone of
``d6013ef`` (the flow, constraints and RTL of ``1c613b6``) on another
machine of the same kind at the pinned thread counts, read SIGNOFF PASS at
both levels. Its tile came out with run 42's figures and its top with run
41's figures up to the tree, but the top differed from the global route on.

=====================================================  ================  ================
Figure                                                 Release (45)      Repeat
=====================================================  ================  ================
global route after repair, setup SS / hold FF          +10.1 / +13.4 ps  +10.0 / +13.8 ps
detailed route, violations after iteration 0           32,827            33,712
detailed route, first iteration with 0                 8th               15th
ECO flavour swaps                                      43                54
routed cells                                           58,027            57,921
sign-off setup SS / hold FF                            +5.814 / +6.028   +6.582 / +6.356
=====================================================  ================  ================

The twelfth record's sentence that the pinned thread counts rebuild the
same layout from a clean checkout therefore held only on one machine. The
repeat compared figures, not databases, and its databases were not kept, so
the first stage whose database differed is not known.

2. Stages Built Again
=====================

The top's stages from the tree database on were built again from run 44's
inputs (run 45's ``4_cts.odb`` and the tile's final views), each with the
stage's own script and command line, in folders of their own. The global
route stage was built five times, so that the thread count, the scheduling
of the threads and the math library's code path could each be told apart.

=====  ==============================================  ========  ==================
Build  Global route stage                              Time      Database
=====  ==============================================  ========  ==================
44     release run, 12 threads, beside the tile's      1,063 s   ``5e46235c``
       sign-off
46a    12 threads, beside 46b                          1,217 s   equal to run 44's
46b    12 threads, beside 46a                          1,202 s   equal to run 44's
46c    12 threads on four cores (``taskset -c 0-3``)   1,552 s   equal to run 44's
46d    one thread (``-threads 1``)                     1,945 s   equal to run 44's
46e    12 threads, math library without its FMA and    1,192 s   equal to run 44's
       AVX2 code (``GLIBC_TUNABLES``)
=====  ==============================================  ========  ==================

Every build wrote the same database and route guides, byte for byte, and
the same log but for the run times (``runs/ttag_top_rebuild_run47.txt``). The math library does give other
results without its FMA and AVX2 code: ``scripts/libm_probe.c``, which
hashes ``exp``, ``log``, ``pow``, ``sin``, ``atan`` and ``expf`` over two
million arguments, gave ``f31ee15b`` with them and ``f9f157a2`` without. The stage's result depends on none of
the four.

Run 47 took run 44's global route database through the detailed route, the
ECO and the finish at 12 threads. The detailed route took 5,074 s (4,951 s
in run 45) with a peak of 27.3 GB, and its violations after each iteration
were those of run 45, 32,827 to 0 in the 8th. The routed, ECO and final
databases, the DEF and the netlist equal run 45's, byte for byte, and the
ECO applied the same 43 swaps. The SPEF files differ only in their
``*DATE`` line.

3. Release Run 1.0.1
====================

Runs 48 to 51 are one ``make signoff SIGNOFF_ARGS=--release`` from a new
clone of ``2adaa5d`` into an empty build folder, at the pinned thread
counts. It ended with exit status 0 after 3 h 04 min 20 s, with no process
above 27.0 GB (``runs/make_signoff_run51.txt``), and read::

   SIGNOFF PASS ttag_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels against ``runs/signoff.csv``, which the
run did not rewrite. Every project check passed, every bad input failed,
and the two hand-off checks passed with their bad inputs failing
(``runs/ttag_handoff_sdc_check.txt``). The workload FIGURE lines of the
RTL and of all four gate-level runs read 28 cycles and 220 triplets per
crossing and a latency of 62 cycles.

Every stage database of the tile, and the top's up to ``4_1_tree.odb``,
equals release 1.0's (``runs/ttag_databases.txt`` against
``runs/ttag_release_1.0_databases.txt``). The top's ``4_cts.odb`` does
not. The two tree-stage logs differ in two lines only, both from the
detailed placement at the end of the stage::

   release 1.0.1   [INFO DPL-0020] Mirrored 25824 instances
   release 1.0     [INFO DPL-0020] Mirrored 25825 instances
   release 1.0.1   [INFO DPL-0022] HPWL after           593723.1 u
   release 1.0     [INFO DPL-0022] HPWL after           593723.3 u

From there the top follows another route, and its figures are those of the
repeat on the other machine in section 1, to the cell.

===========================================  ================  ================
Figure                                       Release 1.0 (45)  Release 1.0.1 (51)
===========================================  ================  ================
detailed route, violations after iteration   32,827            33,712
0
detailed route, first iteration with 0       8th               13th
ECO flavour swaps                            43                54
routed cells                                 58,027            57,921
sign-off setup SS / hold FF                  +5.814 / +6.028   +6.582 / +6.356
flat timing setup SS / hold FF               +5.8 / +6.0       +4.7 / +6.4
clock latency max, spread at SS              557.4, 76.6 ps    557.4, 77.4 ps
power, IR drop                               167.9 mW, 1.41%   167.9 mW, 1.41%
===========================================  ================  ================

4. Outcome
==========

The stage that does not repeat is the top's tree stage, at the detailed
placer's mirroring pass (``DPL-0020``), which flipped one instance more or
less in two builds of the same inputs on the same machine. Runs 41, 43
and 44 and the repeat's first part had happened to agree. The global
route, detailed route, ECO and finish stages repeat exactly from a given
tree database (runs 46 and 47), whatever the thread count, the scheduling
or the math library's code path. No setting of the flow was changed for
this release, because no fix of the mirroring pass was made and tested
within it, so the item stays open. The SHA-256 sums of every stage
database and view, which ``make signoff`` now writes, tell a rebuild apart
from its release and name the first stage that differs. The cause was
found and fixed afterwards (Top Mirroring Order, Release 1.0.2).

5. Release 1.0.1
================

Release 1.0.1 changes no RTL, no limit and no setting of a layout stage.
The hand-off's constraints are written to read on their own
(``scripts/handoff_sdc.tcl``), the top's abstract blocks M9 outside the
supply straps (``scripts/supply_pins_lef.py``), and two checks of the
project's own, with their bad inputs, read the hand-off after it is written
(``make handoff-checks``). The testbench gains the ``far_ahead`` case, the
run records name no folder outside the repository, and the stage databases
are summed.
