.. ===========================================================================
.. top_run_fifteenth.rst : readout position wrap and the top laid out again
.. ===========================================================================

=============================================
Readout Position Wrap, Top Laid Out Again
=============================================

1. Cause
========

Two faults in the readout's position and tag logic lost or falsified
records.

The availability test carried the clause a <= v of the old request rule,
taken on the position modulo 2^24 (the term ``age[12] | newest_high |
~borrow`` in ``readout.sv``). For up to 511 positions after each wrap of
the position count, v is small and every request that reaches back across
the wrap was refused. With ``ORBIT`` 3564 and consecutive IDs the count
wraps every 2^24 crossings (0.42 s).

The written flags were cleared only by ``rst_n``. An address that no
record wrote for a multiple of 2^24 positions kept a record whose tag
equals the position asked for, and whose ID does too when that distance is
a multiple of ``ORBIT`` (at once for ``ORBIT`` 2048). A request for a
skipped position then returned another crossing's data with no flag.

2. Fix
======

The clause is removed, with ``newest_high``. The written flags already
refuse every position before the first record after ``rst_n``.

Each record write now clears the written flags of the positions that its
step passes over, from the newest record's position plus 1 to its own
position minus 1, or every flag but its own when the step, modulo 2^24, is
0 or 512 or more. Three parameters (first address, end address, all) are
registered one cycle after ``next_pos``, which is stable for more than 20
cycles before the write, so the clear adds no path from the step
arithmetic to the flags. ``written_flags.sv`` splits the addresses into 16
rows of 32 columns: a row inside the range is cleared whole, and the first
and last rows through a column mask each. A set flag therefore always marks
a record of the last 512 positions, and a skipped position is unavailable.

Every first address and count (512 x 513 cases) was checked in Icarus
against the range rule in a scratch bench, outside the repository: no
difference. With ``pass_none`` inverted it reported a difference at once.

3. Tests
========

The scoreboard takes the mended rules, and the ``wrap`` run plays the two
inputs (``tests/gen_wrap.py`` and ``tests/gen_skipped.py``). The first
version of the run let a mutant survive that clears address 340's flag at
every edge, and the top's mutants fell to 25 of 30, below the 85% bar. The
run now also requests each of the first 512 records at age 0, one at each
address, and the check reads 26 of 30 again.

===============================================  ==================  ==================
Line of the ``wrap`` run                         RTL before          RTL after
===============================================  ==================  ==================
age-0 requests returned, one at each address     512 of 512          512 of 512
requests across the wrap returned                0 of 22             22 of 22
skipped positions unavailable, no data           0 of 4              4 of 4
other runs failing                               readout, orbit,     none
                                                 rst_core
===============================================  ==================  ==================

The runs are kept in ``runs/ttag_top_bench_before_mend.txt`` and
``runs/ttag_top_function_wrap.txt``. The old RTL answered each skipped
position of the ``readout``, ``orbit`` and ``rst_core`` runs as
``st_mismatch``, which the rule now gives as ``st_unavail``.

4. Layout
=========

The mend grows the top's synthesis from 49,073 to 50,118 cells, more than
the 2% that ``record`` allows, so the figures had to be recorded before a
release run. ``make signoff SIGNOFF_ARGS=--record`` was run once from a
clean clone of ``7142cb6`` into an empty build folder, on a machine whose
earlier build folders were gone. A mutant of the new flag logic survived
the first version of the ``wrap`` run (section 3), so the clone was moved
to ``9b85398``, which changes only the testbench, 16 min in, before any
sign-off step had started. Run 56 is the tile, and runs 57 to 59 are the
top's tree stage, global route and GDS.

==================================================  ================  ================
Figure                                              Release 1.0.2     Runs 57 to 59
==================================================  ================  ================
synthesized top cells                               49,073            50,118
tree stage, mirrored cells                          25,824            25,907
tree stage after repair, setup SS / hold FF         +11.9 / +8.3 ps   +11.0 / +8.9 ps
global route after repair, setup SS / hold FF       +10.0 / +13.8 ps  +10.2 / +15.0 ps
detailed route, violations after iteration 0        33,670            35,106
detailed route, first iteration with 0              9th               5th
detailed route, time and peak                       5,209 s, 28.4 GB  4,452 s, 28.5 GB
ECO swaps                                           47                16
sign-off setup SS / hold FF                         +6.640 / +5.425   +5.022 / +3.344
                                                    ps                ps
flat timing setup SS / hold FF                      +4.7 / +5.4 ps    +5.0 / +3.3 ps
routed cells, standard-cell area                    57,936, 8,073     61,395, 8,415
                                                    um2               um2
wire length                                         672,642 um        702,542 um
power                                               167.9 mW          168.3 mW
clock spread through the hierarchy at SS            77.8 ps           106.0 ps
==================================================  ================  ================

The router's violations after each iteration were 35,106, 8,779, 7,056,
342, 8 and 0. The tile's databases equal release 1.0.2's, the routed
netlist included. Its synthesized netlist differs in the source paths of
its attributes, and its GDS and SPEF were not compared beyond their sums
(``runs/ttag_databases.txt``).

Both sign-off runs passed (``runs/ttag_top_signoff_run59.txt``)::

   SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clock spread check, run beside the top's sign-off, failed::

   Corner        Top min      Top max     Tile min     Tile max  Spread (ps)
   slow            473.1        579.1        514.4        572.5        106.0
   typical         381.7        444.8        407.2        447.2         65.5
   fast            329.6        367.2        343.4        376.1         46.5
   [ERROR FLW-0062] the spread over the hierarchy exceeds 100.0 ps at 1 corners

``make signoff`` waited for the sign-off run and stopped with exit status 2
after 3 h 17 min, at a peak of 28.5 GB (``runs/make_signoff_run59.txt``).
The steps after the check were then made by hand in the same clone and
build, rebuilding nothing, in 15 min with exit status 0: the other project
checks (all passed), ``signoff-bad`` (every bad input failed), ``make
handoff``, ``handoff-checks`` (the LEF check passed and the hand-off SDC
check read "8 levels and modes agree", each with its bad inputs failing)
and ``make database-sums``. The boundary hold report, which the failed
target did not reach, was written by its own two commands, and the picture
by ``make top-image``.

5. Not Done
===========

``scripts/latency_ends.tcl`` lists the top's clock pins at both ends of
the spread at SS (``runs/ttag_top_latency_ends_run59.txt``). The six
readout macros are the earliest, at 473.1 to 486.4 ps, and every other
top register arrives at 498.8 ps or later. The latest are six
synchronously reset valid flags at 578.4 to 579.1 ps (``input_valid``,
``middle_valid`` and ``list_valid`` of merge columns 2 and 3, and
``trig_out_valid``), 14 ps after the next register and 6.6 ps after the
tiles' latest. Without the macros the spread would be 80.3 ps, and
without those six flags 99.4 ps.

The tree was not rebalanced in this session. A next run would bring the
macros' clock pins and those six flags towards the median at the tree
stage and judge the spread there before routing. The miss stands in
``signoff/pending`` as ``top_latency``, so the design is not signed off,
and no release run was made on the new RTL.
