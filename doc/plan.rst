.. ===========================================================================
.. plan.rst : implementation plan, floorplan and clocking
.. ===========================================================================

=================================
Minicoy-TTAG Implementation Plan
=================================

1. Hierarchy and Size
=====================

The design is hardened in two levels. The tile ``ttag_tile`` holds the three
pair-mass units, the feature stage, the tree ensemble, the best-four list and
its ring segment. It is hardened once and placed eight times. The top
``ttag_top`` holds the units listed below, the eight tile instances and the
six readout macros.

==============  ===========================================================
Unit            Function
==============  ===========================================================
jet_align       input registers, beat alignment, ID capture, protocol flags
jet_buffer      load buffer and active register, 288 bits each
trip_seq        slot counter and triplet numbering
jet_xbar        four column slices registering the tile ports
cand_merge      best eight of the 32 list entries, two levels a cycle
pair_select     best disjoint pair of the eight
trig_out        trigger object and output register
readout         hold FIFO, L1A queue, six macros, record stream
ring_top        ring top segment, ring control, done flag
reset_ctrl      reset registers and the top's four-edge reset stretch
==============  ===========================================================

The tree count ``N_TREES`` is the sizing parameter (8 to 12). It was set from
the first synthesis of both levels to bring eight tiles and the top nearest
the estimate of 210,000 placed cells, and it settled at 8, the lowest
accepted value (Synthesized Cells record).

1.1 Planned Size
----------------

The design is over the estimate even at eight trees, so the planned size is
the measured one. The estimate of about 210,000 cells counted neither the
inverter behind every scan flop nor the registers that the 891 ps period
needs in the merge tree and the readout. The scan flop ``SDFH`` has only an
inverted output, so every flop whose value is used true drives an inverter.
No logic is added or removed to move the count. The sizes are listed below.

=============  ============  ===================  ==============  ======
Level          Estimate      Planned, as placed   Release run     Copies
=============  ============  ===================  ==============  ======
ttag_tile      24,000        28,100               28,087          8
ttag_top       18,000        51,700               51,828          1
placed total   210,000       276,400              276,524
=============  ============  ===================  ==============  ======

The planned size was set from a placed tile of 28,087 cells and a placed top
of 51,723 (runs 4 and 10 of the Run Table). The release run's placement,
which equals the eleventh run's, has the same tile count, and its top holds
105 cells more, 51,828, so its placed total is 276,524.

The estimate was made per level and not per unit, so in the tables below only
the totals have a planned figure. The cells of the tile in the release run's
placement (``build/ttag_tile/3_3_placed.odb``) are listed below by unit.
Cells exclude the 948 tap cells. SLVT cells are those whose master ends in
``_SL``.

===============  ========  ======  =====  ==========  =====
Unit             Planned   Cells   Flops  Inverters   SLVT
                                          behind
                                          flops
===============  ========  ======  =====  ==========  =====
tile's own       \-        1,204   308    270         50
u_pair_ij        \-        3,305   212    52          898
u_pair_ik        \-        3,308   212    52          898
u_pair_jk        \-        3,300   212    52          898
u_feature        \-        4,794   963    896         845
u_bdt            \-        7,841   307    130         310
u_key            \-        292     0      0           105
u_best4          \-        1,015   198    196         301
u_ring           \-        3,028   1,513  1,511       408
total            24,000    28,087  3,925  3,159       4,713
===============  ========  ======  =====  ==========  =====

Most of the tile's excess is the 3,159 inverters behind flops. The ring
segment accounts for 1,511 of them, because each of its 1,513 configuration
registers drives one, and the feature stage for 896 behind its 963 flops. The
three pair-mass units also hold 264 tie cells each, since every constant input
that synthesis leaves gets its own tie. The ring segment also holds the
tile's one clock gate.

The cells of the top in the same run (``build/ttag_top/3_3_placed.odb``) are
listed below by unit. The four column slices of ``u_jet_xbar`` are added up.
Cells exclude the 10,247 tap cells, the six macros and the eight tiles, which
are counted above.

==================  ========  ======  =====  ==========  ======
Unit                Planned   Cells   Flops  Inverters   SLVT
                                             behind
                                             flops
==================  ========  ======  =====  ==========  ======
top's own           \-        1,817   0      0           23
u_reset_ctrl        \-        8       4      2           0
u_ring_top          \-        139     28     19          23
u_cfg_sync          \-        4       2      2           2
u_jet_align         \-        331     135    23          59
u_jet_buffer        \-        1,733   864    864         0
u_trip_seq          \-        1,491   262    261         280
u_jet_xbar          \-        5,985   608    602         3,150
u_cand_merge        \-        26,274  3,474  2,661       6,126
u_pair_select       \-        2,407   137    110         755
u_trig_out          \-        369     63     61          133
u_readout           \-        11,270  2,191  874         2,478
u_tile0 to u_tile7  \-        blocks
total               18,000    51,828  7,768  5,479       13,029
==================  ========  ======  =====  ==========  ======

The merge tree alone is larger than the top's estimate. Its 3,474 flops hold
the eight-entry lists, registered after every two compare-exchange levels
because two levels fill the 891 ps cycle (579 flops in each column node and
386 in each best-eight node), and 2,661 inverters follow them. The readout's
2,191 flops are mostly storage that came with the design review's fixes R2
and R3, after the estimate was made. The hold FIFO holds 910 of them and the
written flags 512. The L1A queue holds 119, the read stream 352, and the
remaining 298 hold the record, the request, and the stages that prepare the
record position in three cycles and a request's age in two, because neither
fits in one. The top holds 29 clock gates, 18 of them in the merge tree.

Over the placed total, 30,751 cells are inverters behind flops (3,159 in each
tile and 5,479 in the top). The tables are printed by
``scripts/unit_cells.py`` (``make check-units``, which reads the routed
databases unless told otherwise). On the release run's routed databases it
counts 32,658 cells, 2,561 inverters behind flops and 4,851 SLVT cells in
the tile, and 58,027 cells, 4,870 inverters and 13,390 SLVT cells in the
top, after the tree, the repairs and the ECO.

2. Clocks
=========

The clocks are listed below. Their names are the SDC clock names and the
port names.

============  ===========  ========  ==========================================
Clock         Frequency    Period    Source
============  ===========  ========  ==========================================
``clk``       1.122 GHz    891 ps    port at the southwest corner of the top
``ring_clk``  50 MHz       20 ns     port on the south edge, asynchronous
both (shift)  100 MHz      10 ns     same ports, driven by the tester
============  ===========  ========  ==========================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Derates
are 5% early and late on cells and nets, and 10% on the macros, which have a
typical view only.

The insertion delay is capped at 590 ps and the skew at 100 ps over every
register of the hierarchy. The budget is 330 ps from the port to a tile clock
pin, 200 ps inside the tile and 60 ps of margin. The tree enters at the
southwest corner, runs to the spine centre on M6 and M7 with a double-width
rule, and a two-level H-tree reaches the four column taps. Each tap drives two
tile clock pins and the spine registers of its column. The macro clock pins
hang on the register tree, so the macros are balanced with the registers and
not with the tiles' pins.

Every register on a port path must lie within 5% of the period (44 ps) of the
mean clock arrival, at both corners. The top's registers, port registers
included, are therefore balanced to the tile registers within a 40 ps window,
which also bounds the skew across the tile boundary.

3. Timing Budgets
=================

3.1 Tile ports
--------------

Each tile input is captured by a register next to its pin, and each output
comes from a register. The tile's constraints give 60% of the period to the
top side and 40% to the tile side.

=========================  ===========  =====================================
Budget                     Value        Derivation
=========================  ===========  =====================================
period                     891 ps       1.122 GHz
top side of a tile port    535 ps       0.60 x 891 ps
tile side of a tile port   356 ps       0.40 x 891 ps
port register window       44 ps        0.05 x 891 ps
=========================  ===========  =====================================

A top-to-tile path is register to register over about 40 um. At the fast
corner it has about 40 ps of clock-to-output against the 40 ps boundary skew,
8 ps of hold uncertainty and the derates, so each boundary bit needs about
20 ps of hold padding.

3.2 Top ports
-------------

The top port budgets count from the mean clock arrival at the registers. They
are 400 ps on the jet input, 450 ps on the trigger output, 360 ps on the L1A
and readout ports and 8 ns on the ring ports. The ``rst_n`` budget is the
project's own, 400 ps, equal to the jet input's. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

4. Power
========

Cells are LVT, with SLVT allowed on at most 35% of the cells of each
partition, where a path needs it (the merge levels first). Flops and clock
buffers stay LVT.

The static IR-drop limit is 3% per rail, shared as 1% inside the tile and 2%
in the top grid, because the drops of the two levels add. Each macro counts
as 2 mW. The tile's grid ends in M6 straps, which are its supply pins. The
top joins them from M7, carries its own mesh on M8 and M9, and is fed from
bumps at the centres of a 50 um grid per rail.

5. Test
=======

Scan is full and mux-based with the ``SDFH`` flop, whose only output is
inverted, so chains invert. Chains stay within one clock domain, so no lockup
latch is needed. Every tile has two chains (core clock and ring clock) and the
top two of its own, 18 in all. Chains are stitched by placement after global
placement. Clock gates are the ``ICG`` cell behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``. While ``scan_en`` is high the macros are
not enabled.

``scan_en`` is timed in the shift mode at the 100 MHz test clock, setup and
hold, at SS and FF, at both levels. It keeps its port budget there (60% of
the period outside the tile, 300 ps outside the top, counted from the mean
clock arrival), so its tree to every SE pin, every clock gate's test enable
and every tile pin is checked, and capture is timed at the test clock too.
The functional and ring modes hold it low by case analysis. The tile's
timing views are written with ``scan_en`` free, so the top and flat timing
see its arcs. The flow's constraints check its hold from the same budget, so
that hold repair pads what sign-off times.

6. Tile Floorplan
=================

The tile's core is a 1.6:1 rectangle sized from the synthesized area at 58%
starting utilization, with every flop counted at its scan twin's size. Its
long edge faces the spine. The figures of the current tile are listed below
(``runs/tile_flow_notes.rst``).

=======================  ==================================================
Item                     Value
=======================  ==================================================
core                     101.952 x 63.720 um (1.600 : 1)
die                      104.112 x 65.880 um
starting utilization     58.4%
signal pins              south edge (the spine edge of a north-row tile
                         placed R0), M5, in the order of the column slices
``clk``                  centre of the south edge
``ring_in``              west edge, M4
``ring_out``             east edge, M4
routing                  M1 to M6
supply pins              M6 straps, joined by the top from M7
tap distance             25 um
=======================  ==================================================

South-row tiles are placed MX, so the same pins face north, into the spine,
in the same order. The top's floorplan is derived in :doc:`floorplan`.
