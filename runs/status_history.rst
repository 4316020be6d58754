.. ===========================================================================
.. status_history.rst : sign-off status of both levels over time
.. ===========================================================================

==============
Status History
==============

1. Tile
=======

The tile (``ttag_tile``) was first signed off at ``b1e52ac``, with 26
checks passed and 8 not applicable (Tile Back End Run, section 4). It was
built again from synthesis in the seventh top run's session at
``-threads 8`` and reproduced its figures, +93.3 ps setup at SS and
+16.9 ps hold at FF. Its whole sign-off run on that build (``make
tile-signoff THREADS=6 SIGNOFF_ARGS=--record``, ``build/so_tile``) reads::

   SIGNOFF PASS ttag_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with the same 18 figures as before in ``runs/signoff.csv``. The tile's
power is taken over the workload run's crossings and readout (``FIGURE
traffic_start_ns`` to ``traffic_end_ns``), because the whole run is mostly
the ring load with the core clock stopped. Over the whole run the tile
read 0.58 mW.

2. Top
======

The top's back-end runs and their outcomes are listed below. Each has its
own record (Top Back End Run, section 4).

=========  ========  ================================================  ======================
Run        Runs      Outcome                                           Sign-off
=========  ========  ================================================  ======================
first      10, 11    tree on post-tree tile views, stopped at route    not run
second     12 to 14  first routed top, -30.6 ps setup                  SIGNOFF FAIL
run 18     18        run 14 through the ECO, -11.9 ps setup            checks only
third      15 to 17  detailed route stalled at 2,430 violations        not run
fourth     19 to 21  LVS and DRC clean, port skew and spread missed    SIGNOFF OPEN
fifth      22 to 24  port skew met, -5.979 ps setup                    verdict lost
sixth      25 to 27  one hold miss at a scan input port, -0.092 ps     SIGNOFF FAIL
seventh    28 to 30  stock tree, +5.467 / +1.374 ps                    SIGNOFF PASS
eighth     31, 32    H-tree trunk on M4 and M5, stopped                not run
ninth      33, 34    H-tree lifted, double width fails DRC             SIGNOFF FAIL
tenth      35 to 37  H-tree at triple width, +5.010 / +8.750 ps        SIGNOFF PASS
eleventh   38 to 41  both levels rebuilt in phases, +5.619 / +8.853    SIGNOFF PASS
                     ps
release    42 to 45  one ``make signoff`` from a clean checkout,       SIGNOFF PASS
                     +5.814 / +6.028 ps
1.0.1      48 to 51  release run, tree stage mirrored differently,     SIGNOFF PASS
                     +6.582 / +6.356 ps
1.0.2      52 to 55  release run, stopped when memory ran out; last    SIGNOFF PASS
                     steps by hand, +6.640 / +5.425 ps
mend       56 to 59  readout mend laid out, spread 106.0 ps missed     SIGNOFF PASS, not
                                                                       signed off
1.0.3      60 to 65  tree rebalanced; uninterrupted release run,       SIGNOFF PASS
                     +5.491 / +6.641 ps, spread 57.1 ps
=========  ========  ================================================  ======================

The tenth run was built from the seventh run's placement with
``TOP_CLOCK_HTREE=1 make build/ttag_top/4_cts.odb THREADS=14`` and then
``TOP_CLOCK_HTREE=1 make top-backend THREADS=14``, flow at ``ec25279``.
Its whole sign-off run in the func, ring and shift modes (``signoff run
signoff/ttag_top.toml -j 10 --record --out build/so_top_r37``, 52 min)
passed lock, size, placement, design, structure, grid, crossings,
coverage, bench, equiv, macros, parasitics, electrical, slack, corners,
power, gatesim, rtl, lvs, exceptions, constrained, clocks, sdc, ir,
routing, mutants, drc, levels and goals.

The seventh run's layout was signed off before the tenth, with the stock
tree (``runs/ttag_top_signoff_run30.txt``, flat timing
``runs/ttag_top_flat_timing_run30.txt``). ``TOP_CLOCK_HTREE=0`` still
builds that tree with the same margins as then.

3. Whole Sign-Off Invocations
=============================

``make signoff THREADS=14`` ran once in one invocation, on the seventh
run's build folder in the eighth run's session (141 min,
``runs/make_signoff_run30.txt``), after ``make -t`` had marked the top's
stages current. It rebuilt no database and read SIGNOFF PASS at both
levels, with every check, flat timing and bad input as expected once the
stale bad input of ``top-latency-bad`` was mended (Top Back End, Seventh
Run, section 4).

The tenth run's sign-off run, checks, flat timing and hand-off were run
one by one. The eleventh run made every part of ``make signoff`` in its
phases on one build folder (Both Levels, Eleventh Run).

The release run is the first ``make signoff`` from a clean checkout in one
invocation: ``make signoff SIGNOFF_ARGS=--record`` in a new clone of
``1c613b6`` with an empty build folder, 3 h 07 min, SIGNOFF PASS at both
levels, every project check passing and every bad input failing (Both
Levels, Release Run, and ``runs/make_signoff_run45.txt``).

Release run 1.0.3 is one ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout that ran to its end with exit status 0 and nothing else on
the machine: a new clone of ``e505949`` with an empty build
folder, 3 h 39 min, SIGNOFF PASS at both levels with ``record`` passing,
every project check passing and every bad input failing (Top Clock Spread
Rebalanced, Release 1.0.3, and ``runs/make_signoff_run65.txt``). Release
run 1.0.1 also ended with exit status 0, and release run 1.0.2 stopped
partway, as the README describes.

4. Hand-Off and Freeze
======================

The hand-off views of both levels (``make handoff`` in release run 1.0.3)
are listed with their sizes and SHA-256 sums in
``runs/ttag_handoff_manifest.txt``. Both netlists leave out taps, fill and
decap.

The RTL is frozen at ``0f07cb0``, the last commit that changed ``rtl/``.
The top was placed from a synthesis of ``6d608ee``, whose RTL differs from
the freeze only by internal assertions, and the top's synthesis netlist
was written again from the frozen RTL (Top Back End, First and Second
Runs, section 3.6).

The cell count, 276,524 as placed in the release run (8 x 28,087 placed
tiles and 51,828 in the placed top) against about 210,000, is the plan's
corrected size (Minicoy-TTAG Implementation Plan, section 1.1), and
``signoff/pending`` is empty.
