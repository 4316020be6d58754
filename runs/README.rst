.. ===========================================================================
.. README.rst : run table and run records
.. ===========================================================================

=========
Run Table
=========

1. Runs
=======

Every run that decided something is listed below, in order. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, against the 891 ps period. Before the clock tree it is taken
with ideal clocks. Hold is at the fast corner. Cells exclude taps and fill.
A dash marks a figure that the stage does not give.

The figures come from the records named in section 2. The area is the
standard-cell area (um2), with the macros for the top.

=====  ================================  ===============  =========  ===========  =========  ========  =====  ===========  ========
No.    Run                               Stage reached    WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)   Cells
=====  ================================  ===============  =========  ===========  =========  ========  =====  ===========  ========
1      tile, ten trees                   synthesis        -          -            -          -         -      -            26,956
2      tile, eight trees                 synthesis        -          -            -          -         -      3,630        28,161
3      tile, hierarchy kept              placement        +99.6      0            -          -         -      3,850        29,716
4      tile, constants carried           placement        +121.9     0            -          -         -      3,887        28,087
5      tile, hold margin 25 ps           clock tree       +115.4     0            stopped    -         -      +10.8%       -
6      tile, hold margin 20 ps           clock tree       +115.4     0            +18.7      -         -      4,307        -
7      tile                              GDS              +93.2      0            +16.9      0         0      4,282        32,655
8      top, scan enable timed            placement        -1,889.9   -1,384,818   -          -         -      70,915       -
9      top, scan enable false            global route     -98.0      -2,747       -          0         -      70,908       51,775
10     top, readout re-pipelined         placement        +2.1       0            -          -         -      70,962       51,723
11     top, readout re-pipelined         clock tree       +10.3      0            -88.2      -         -      72,301       -
12     top, final tile views, centred    clock tree       +9.3       0            +9.2       -         -      72,270       -
13     top, final tile views, centred    global route     -12.5      -346.9       +9.0       0         -      72,401       68,245
14     top, final tile views, centred    GDS              -30.6      -763         -3.0       0         0 (1)  72,401       68,245
15     top, third run, leaf scan         clock tree       +9.7       0            +6.2       -         -      71,766       -
16     top, third run, leaf scan         global route     -12.3      -180.1       -4.5       0         -      71,868       -
17     top, third run, leaf scan         detailed route   -          -            -          0         2,430  -            -
18     top, run 14 through the ECO       GDS              -11.9      -32.3        -3.0       0         0 (1)  72,401       68,245
19     top, fourth run, pins joined      clock tree       +11.1      0            +0.3       -         -      71,694       -
20     top, fourth run, pins joined      global route     -17.8      -208.9       -20.8      0         -      71,825       -
21     top, fourth run, pins joined      GDS              -15.6      -370.0       -25.0      0         0      71,825       60,391
22     top, fifth run, tree balanced     clock tree       +12.4      0            +7.9       -         -      71,721       -
23     top, fifth run, tree balanced     global route     +0.1       0            +9.8       0         -      71,788       -
24     top, fifth run, tree balanced     GDS              -6.0       -48.0        -1.9       0         0 (1)  -            -
25     top, sixth run, far sinks         clock tree       +12.9      0            +8.7       -         -      71,722       -
26     top, sixth run, far sinks         global route     +9.5       0            +14.7      0         -      71,855       -
27     top, sixth run, far sinks         GDS              +5.1       0            -0.4       0         0 (1)  -            -
28     top, seventh run, port margin     clock tree       +12.9      0            +8.7       -         -      71,723       -
29     top, seventh run, port margin     global route     +10.6      0            +15.0      0         -      71,859       60,754
30     top, seventh run, port margin     GDS              +5.5       0            +1.4       0         0      71,859       60,754
31     top, eighth run, H-tree           clock tree       +11.5      0            +9.5       -         -      71,526       -
32     top, eighth run, H-tree           global route     -46.8      -1,291.7     -39.0      0         -      -            -
33     top, ninth run, trunk lifted      global route     +9.2       0            +15.0      0         -      71,704       -
34     top, ninth run, trunk lifted      GDS              +6.6       0            +9.3       0         0      71,704       -
35     top, tenth run, triple width      clock tree       +11.5      0            +9.5       -         -      71,526       -
36     top, tenth run, triple width      global route     +10.3      0            +13.9      0         -      71,847       -
37     top, tenth run, triple width      GDS              +5.0       0            +8.8       0         0      71,847       60,300
38     tile, eleventh run, scan_en       GDS              +103.4     0            +16.3      0         0      -            32,658
39     top, eleventh run, scan_en        clock tree       +11.9      0            +8.3       -         -      -            -
40     top, eleventh run, scan_en        global route     +10.2      0            +14.7      0         -      -            -
41     top, eleventh run, scan_en        GDS              +5.6       0            +8.9       0         0      -            59,339
42     tile, release run                 GDS              +103.4     0            +16.3      0         0      4,282        32,658
43     top, release run                  clock tree       +11.9      0            +8.3       -         -      -            -
44     top, release run, M2 kept half    global route     +10.1      0            +13.4      0         -      -            -
45     top, release run, M2 kept half    GDS              +5.8       0            +6.0       0         0      71,376       58,027
46     top, run 44 rebuilt five ways     global route     +10.1      0            +13.4      0         -      -            -
47     top, run 45 rebuilt from run 44   finish           +5.8       0            +6.0       0         0      71,376       58,027
48     tile, release run 1.0.1           GDS              +103.4     0            +16.3      0         0      4,282        32,658
49     top, release run 1.0.1            clock tree       +11.9      0            +8.3       -         -      -            -
50     top, release run 1.0.1            global route     +10.0      0            +13.8      0         -      -            -
51     top, release run 1.0.1            GDS              +6.6       0            +6.4       0         0      71,370       57,921
52     tile, release run 1.0.2           GDS              +103.4     0            +16.3      0         0      4,282        32,658
53     top, release run 1.0.2            clock tree       +11.9      0            +8.3       -         -      -            -
54     top, release run 1.0.2            global route     +10.0      0            +13.8      0         -      -            -
55     top, release run 1.0.2            GDS              +6.6       0            +5.4       0         0      71,371       57,936
56     tile, readout mend                GDS              +103.4     0            +16.3      0         0      4,282        32,658
57     top, readout mend                 clock tree       +11.0      0            +8.9       -         -      -            -
58     top, readout mend                 global route     +10.2      0            +15.0      0         -      -            -
59     top, readout mend                 GDS              +5.0       0            +3.3       0         0      72,012       61,395
60     top, spread rebalanced            clock tree       +10.9      0            +8.3       -         -      -            -
61     top, spread rebalanced            global route     +10.1      0            +15.0      0         -      -            -
62     tile, release run 1.0.3           GDS              +103.4     0            +16.3      0         0      4,282        32,658
63     top, release run 1.0.3            clock tree       +10.9      0            +8.3       -         -      -            -
64     top, release run 1.0.3            global route     +10.1      0            +15.0      0         -      -            -
65     top, release run 1.0.3            GDS              +5.5       0            +6.6       0         0      72,009       61,316
=====  ================================  ===============  =========  ===========  =========  ========  =====  ===========  ========

Runs 1 to 7, 38, 42, 48, 52, 56 and 62 are the tile's, and 8 to 37, 39 to
41, 43 to 47, 49 to 51, 53 to 55, 57 to 61 and 63 to 65 the top's. Runs 12 to 14 are the
top's second back-end run, restarted from run 10's placement with the
routed tile's views. Runs 15 to 17 are the third, placed again from the
floorplan with the routed tile's abstract and with the scan chains
stitched by clock leaf after the tree (Top Back End, Third Run); run 17
was stopped after ten iterations of detailed routing, with 2,430 router
violations left, 2,426 of them M5 end-of-line keep-outs. Run 18 is run
14's routed database taken through the ECO stage (grid laid again, 305
flavour swaps), finish and GDS (Top Back End, First and Second Runs,
section 4.3); its slack figures are the finish stage's. Runs 19 to 21 are
the fourth, placed again from the floorplan with the tile abstract's pin
pieces joined to their pins and the grid laid over cut rows (Top Back End,
Fourth Run), at ``THREADS=12``. Runs 22 to 24 are the fifth, restarted
from run 19's legal placement with the register tree's crowded branches
split and its early leaves delayed (Top Back End, Fifth Run), at
``THREADS=12``. Run 24's slack figures are the sign-off command's
(``--record``, ``runs/signoff.csv``); its whole sign-off run ended, but
its log, with the build folder, was lost when the machine was replaced, so
its DRC figure (1) is the detailed router's count and its area and cell
count were not read. Runs 25 to 27 are the sixth, built again from
synthesis with far sinks of leaf nets moved to copies of their leaf buffer
and larger margins in the global-route repair (Top Back End, Sixth Run),
at ``THREADS=12``. Run 27's slack figures are the finish stage's, and its
DRC figure (1) the detailed router's count. Runs 28 to 30 are the seventh,
built again from synthesis on a slower machine with 15 ps more hold margin
on the paths from the scan input ports during repair, and with flip-flops
among the ECO's swaps (Top Back End, Seventh Run), at ``THREADS=14``. Run
30's slack figures are the sign-off command's (+5.467 and +1.374 ps,
``--record``, ``runs/signoff.csv``), and its DRC figure the sign-off
``drc`` check's verdict (passed). Runs 31 and 32 are the eighth, a trial
of the plan's trunk and H-tree (``TOP_CLOCK_HTREE=1``) from the seventh
run's legal placement (Top Back End, Eighth Run), at ``THREADS=14``. Run
32's figures are global route's before repair; it was stopped in its
second repair pass, because the route ran the trunk on M4 and M5 and the
registers' clock arrival exceeded 590 ps. The seventh run's layout stays
the signed-off one. Runs 33 and 34 are the ninth, run 31's tree-stage
database taken on with ``TOP_CLOCK_HTREE=1`` and the trunk and branch
nets' global-route segments lifted to M6 and M7 (Top Back End, Ninth Run),
at ``THREADS=14``. Their figures are the flow's own: run 33's after
repair, run 34's the finish stage's, and run 34's DRC figure the detailed
router's count. Its whole sign-off run (``build/so_top_r34``,
``runs/ttag_top_signoff_run34.txt``) reads SIGNOFF FAIL ttag_top: 27
passed, failed drc (the double width on M6 and M7, rules M6.W.3 and
M7.W.3) and electrical (one slew at SS). Runs 35 to 37 are the tenth, the
H-tree built again from the seventh run's legal placement at triple width
on M6 and M7, with a 30% slew margin and a 15 ps setup margin on the core
clock's port budgets in the global-route repair (Top Back End, Tenth Run),
at ``THREADS=14``. Run 37's slack figures are the finish stage's, its DRC
figure the sign-off ``drc`` check's verdict (passed) and its cell count
``scripts/vt_share.py``'s. Its whole sign-off run (``build/so_top_r37``,
``runs/ttag_top_signoff_run37.txt``) reads SIGNOFF PASS ttag_top: 29
passed, with +5.010 ps setup at SS and +8.750 ps hold at FF (``--record``,
``runs/signoff.csv``). Its layout is the signed-off top, and the H-tree
the tree stage's default.
Runs 38 to 41 are the eleventh, both levels built again from synthesis
with ``scan_en`` timed in the shift mode, the tile's port buffers placed
in its tree stage, stages reused by content signature and the thread
counts pinned (tile 8, top 12), run in the phases of ``make signoff`` on
one build folder (Both Levels, Eleventh Run). Run 38's slack figures are
the sign-off command's, runs 39 and 40 the flow's, and run 41's the finish
stage's; the top's sign-off run read +5.619 ps and +8.853 ps. Both whole
sign-off runs read SIGNOFF PASS. The cell counts are
``scripts/vt_share.py``'s on the routed databases.
Runs 42 to 45 are the release run, one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of ``1c613b6`` into an empty
build folder, 3 h 07 min in all (Both Levels, Release Run). The tile's
final database equals run 38's, and the top's database up to the tree
equals run 41's. From global route on, the top's global router keeps half
of M2. Runs 42 and 45 read SIGNOFF PASS, and their slack figures are the
flow's own, the sign-off command reading +103.4 and +16.3 ps and +5.814
and +6.028 ps (``runs/signoff.csv``). Run 45's area is the sign-off
command's standard-cell area (8,078 um2) and macro area (63,298 um2), and
the cell counts are ``scripts/vt_share.py``'s on the routed databases. Run 45's
layout is the released top.
Runs 46 and 47 build the top again from run 45's tree database in folders
of their own (Top Rebuild Repeatability, Release 1.0.1). Run 46 is the
global route stage built five times, at 12 threads, at 12 threads on four
cores, at one thread and with the math library's FMA and AVX2 code off,
and run 47 the detailed route, ECO and finish from run 44's database. Every
database equals release 1.0's byte for byte (``runs/ttag_top_rebuild_run47.txt``),
so their figures are run 44's and run 45's.
Runs 48 to 51 are release run 1.0.1, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of ``2adaa5d``, 3 h 04 min in
all. Its tile equals run 42, and its top differs from the tree stage's
detailed placement on (Top Rebuild Repeatability, Release 1.0.1). Run 50's
figures are the flow's and run 51's the sign-off command's (+6.582 and
+6.356 ps). Run 51's area is the sign-off command's standard-cell area
(8,072 um2) and macro area (63,298 um2). Run 51's layout is the released
top of release 1.0.1.
Runs 52 to 55 are release run 1.0.2 from a clean clone of ``19d90d3``,
with the mirroring pass in a fixed order. Its tile equals run 42, and its
top's tree stage equals three earlier builds of it (Top Mirroring Order,
Release 1.0.2). Its ``make signoff`` stopped when the top's sign-off run
ran out of memory beside a record run, and the remaining sign-off steps
were made by hand on the same build. Run 55's slack figures are the
sign-off command's (+6.640 and +5.425 ps), and its area the sign-off
command's standard-cell area (8,073 um2) and macro area (63,298 um2).
Run 55's layout is the released top of release 1.0.2.
Runs 56 to 59 are one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of ``7142cb6`` with the readout mend (Readout Position Wrap, Top
Laid Out Again). Its tile equals run 52, and its top missed the clock
spread (106.0 ps at SS). Runs 60 and 61 rebuild the top to the global
route in the working build folder with the tree's delay chains sized by
the measured buffer delay and the macros' clock pins delayed (Top Clock
Spread Rebalanced, Release 1.0.3). Runs 62 to 65 are release run 1.0.3,
one uninterrupted ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of ``e505949``, 3 h 39 min in all. Its tile equals run 52, and its
top's tree stage and global route equal runs 60 and 61. Run 65's slack
figures are the sign-off command's (+5.491 and +6.641 ps), and its area
the flow's. Run 65's layout is the released top of release 1.0.3.

Run 21's slack figures are the sign-off command's (its TNS also the
finish stage's, which equals it), and its DRC figure the deck's count of
judged markers in the whole sign-off run. Run 14's slack figures are the
sign-off command's (``slack`` check), and its DRC figure (1) is the
detailed router's count of violations. Run 7's figures are the sign-off
command's (``setup_slack_ns``, ``hold_slack_ns``, ``drc_violations``,
``cell_area_um2``, ``placed_cells``); the others are the flow's own
reports. Runs 8 to 13 time the tiles by their Liberty views.

2. Records
==========

The records below hold the tool lines, the diagnosis and the fix of each run
that decided something.

======================================  ===============================================
Record                                  Contents
======================================  ===============================================
``synth_cells.rst``                     cell counts of both levels and the tree count
``tile_flow_notes.rst``                 tile front end: flop swap, supplies of repair
                                        buffers, scan enable, utilization, constants,
                                        abstract
``tile_backend.rst``                    tile clock tree, routing, finish and sign-off
``top_flow_notes.rst``                  top floorplan, grid, regions, placement,
                                        global route, drop estimate
``top_backend.rst``                     top back-end stages, power grid, clock
                                        tree, index of the run records below
``top_run_second.rst``                  runs 10 to 14 and 18: first routed top,
                                        flavour-swap ECO, grid over the macros
``top_run_third.rst``                   runs 15 to 17: scan stitched by leaf,
                                        route stalled on M5 keep-outs
``top_run_fourth.rst``                  runs 19 to 21: abstract pins joined
``top_run_fifth.rst``                   runs 22 to 24: register tree balanced
``top_run_sixth.rst``                   runs 25 to 27: far sinks, route margins
``top_run_seventh.rst``                 runs 28 to 30: stock tree signed off,
                                        ``make signoff`` on run 30
``top_run_eighth.rst``                  runs 31 and 32: H-tree trial
``top_run_ninth.rst``                   runs 33 and 34: trunk lifted, DRC fails
                                        on double width
``top_run_tenth.rst``                   runs 35 to 37: triple width, signed off
``top_run_eleventh.rst``                runs 38 to 41: both levels rebuilt in the
                                        phases of ``make signoff``, ``scan_en``
                                        timed, router violations by region
``top_run_twelfth.rst``                 runs 42 to 45: the release run, one ``make
                                        signoff`` from a clean checkout
``top_run_thirteenth.rst``              runs 46 to 51: the top rebuilt from the
                                        tree, equal to release 1.0; release run
                                        1.0.1, whose tree stage differs
``top_run_fourteenth.rst``              runs 52 to 55: the mirroring pass in a
                                        fixed order, three equal builds of the
                                        tree stage, release run 1.0.2
``top_run_fifteenth.rst``               runs 56 to 59: the readout mend, the top
                                        laid out again, the clock spread miss
``top_run_sixteenth.rst``               runs 60 to 65: the clock spread's cause,
                                        the rebalanced tree, release run 1.0.3
``make_signoff_run65.txt``              verdict lines, stage times, peak memory,
                                        router iterations and workload figures of
                                        release run 1.0.3
``ttag_top_signoff_run65.txt``          its two sign-off runs' logs
``ttag_top_flat_timing_run65.txt``      its flat timing, both corners
``ttag_top_tree_run60.txt``             tree stage and global route lines of runs
                                        60 and 61
``ttag_top_latency_ends_run65.txt``     the top's clock pins at both ends of the
                                        spread: runs 57 and 60 on placement
                                        parasitics, run 65 routed
``make_signoff_run59.txt``              verdict lines, stage times, peak memory,
                                        router iterations and workload figures of
                                        runs 56 to 59 up to their stop
``ttag_top_signoff_run59.txt``          the top's sign-off verdict lines (run 59)
``ttag_top_flat_timing_run59.txt``      its flat timing, both corners
``ttag_top_latency_ends_run59.txt``     the top's clock pins at both ends of run
                                        59's spread (``scripts/latency_ends.tcl``)
``ttag_top_function_wrap.txt``          function checks with the wrap run
``ttag_top_bench_before_mend.txt``      the wrap run on the readout before the
                                        mend
``ttag_top_mirror_probe.txt``           the tool's mirroring pass and the
                                        project's on one placement under five
                                        allocator settings, three times
``make_signoff_run55.txt``              verdict lines, stage times, peak memory,
                                        router iterations and workload figures of
                                        release run 1.0.2 up to its stop
``ttag_top_signoff_run55.txt``          its two sign-off runs' verdict lines
``ttag_top_flat_timing_run55.txt``      its flat timing, both corners
``make_signoff_run51.txt``              verdict lines, stage times, peak memory,
                                        router iterations and workload figures of
                                        release run 1.0.1
``ttag_top_signoff_run51.txt``          its two sign-off runs' verdict lines
``ttag_top_flat_timing_run51.txt``      its flat timing, both corners
``ttag_top_rebuild_run47.txt``          SHA-256 of runs 46 and 47 against release
                                        1.0, stage times, router iterations
``ttag_release_1.0_databases.txt``      SHA-256 of release 1.0's stage databases
                                        and views (``scripts/database_sums.sh``)
``ttag_databases.txt``                  the same for the last ``make signoff``
``ttag_handoff_sdc_check.txt``          hand-off SDC timed against the
                                        repository's mode files
``ttag_lef_check.txt``                  the abstract check on the top's LEF
                                        written again from run 45, and its bad
                                        inputs
``make_signoff_run45.txt``              verdict lines, stage times, peak memory,
                                        router iterations and workload figures of
                                        the release run (``scripts/run_record.py``)
``ttag_top_signoff_run45.txt``          verdict lines of the release run's two
                                        sign-off runs
``ttag_top_flat_timing_run45.txt``      flat timing of run 45 through the eight
                                        tiles, both corners
``ttag_mutants_carry.txt``              function checks of both levels with the
                                        ``carry`` case added to the testbench
``ttag_top_coverage_far_ahead.txt``     top coverage before and after the
                                        ``far_ahead`` case, the tile's coverage
                                        and the top's mutants after it
``ttag_top_signoff_run41.txt``          verdict lines of the eleventh run's two
                                        sign-off runs
``ttag_top_flat_timing_run41.txt``      flat timing of run 41, with the
                                        ``scan_en`` report
``stage_reuse_run41.txt``               ``make -n signoff`` on a new clone over
                                        run 41's build folder
``status_history.rst``                  sign-off status of both levels over time
``function_checks.rst``                 testbench, coverage and mutant runs
``ttag_top_clock_latency.txt``          per-tile clock latency and hierarchy spread
                                        of the routed top (run 65, ``make
                                        top-latency``)
``ttag_top_boundary_hold.txt``          hold buffers at each tile's pins (run 65)
``ttag_top_htree_trial.txt``            tool lines of the H-tree runs (runs 31 to
                                        37) and the layers of their trunk nets
``ttag_top_signoff_run37.txt``          verdict lines of the tenth run's whole
                                        sign-off run (H-tree, SIGNOFF PASS)
``ttag_top_flat_timing_run37.txt``      flat timing of run 37 through the eight
                                        tiles, both corners (``make flat-timing``
                                        summaries)
``ttag_top_route.png``                  the routed top: cell outlines and the
                                        H-tree's wires (run 65, ``make top-image``)
``ttag_top_signoff_run34.txt``          verdict lines of the ninth run's whole
                                        sign-off run (H-tree, SIGNOFF FAIL)
``make_signoff_run30.txt``              verdict lines of ``make signoff`` on run 30
                                        in one invocation, and of the hand-off after
                                        it
``ttag_handoff_manifest.txt``           hand-off files with sizes and SHA-256 sums
                                        (run 65, ``make handoff``)
``ttag_top_flat_timing_run30.txt``      flat timing of run 30 through the eight
                                        tiles, both corners (``make flat-timing``
                                        summaries, copied by hand)
``ttag_top_signoff_run30.txt``          verdict lines of the seventh run's whole
                                        sign-off run
``ttag_top_signoff_run27.txt``          verdict lines of the sixth run's
``ttag_top_signoff_run21.txt``          verdict lines of the fourth run's
``ttag_top_leaf_arrivals_run21.txt``    clock arrivals of run 21's top registers,
                                        tree-stage estimates against the routed
                                        extraction, tree by tree
``signoff.csv``                         both levels' recorded sign-off figures
======================================  ===============================================
