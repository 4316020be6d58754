.. ===========================================================================
.. checks.rst : reset, scan and Vt checks of the project
.. ===========================================================================

=====================
Project-Owned Checks
=====================

1. Scope
========

Five checks that the sign-off command does not make are run by the
project's own scripts: a four-state simulation after reset, a shift
simulation through every scan chain, the clock latency of every tile and
its spread over the hierarchy, flat timing through the eight tiles, and the
SLVT share of each partition. Each prints one closing line that begins with
``PASS`` or ``FAIL`` and the check's name, and exits with a non-zero status
on a failure or when it cannot run. A simulation that does not reach its
end is a failure. Flat timing on development inputs prints ``DEV`` instead,
never ``PASS``.

The targets are listed below. They are run from the repository root as
``make TARGET``, and every output goes to ``build/checks``, except flat
timing (``build/flat_timing``) and the latency reports, which are copied
into ``runs/``.

=============================  ========================================  ===================================
Target                         Input                                     Script
=============================  ========================================  ===================================
``check-xprop``                RTL and routed tile netlist               ``scripts/reset_xcheck.py``
``check-scan-tile``            routed tile netlist                       ``scripts/scan_shift.py``
``check-scan-top``             routed top and tile netlists              ``scripts/flatten_netlist.py``,
                                                                         ``scripts/scan_shift.py``
``top-latency``                routed top database and parasitics        ``scripts/tile_clock_latency.tcl``,
                                                                         ``scripts/boundary_hold.py``
``flat-timing``                routed netlists and parasitics            ``scripts/flat_timing.tcl``
``check-vt``                   routed tile and top databases             ``scripts/vt_share.py``
``check-floorplan``            tile settings and routed tile database    ``scripts/check_floorplan.py``
``check-floorplan-top``        top settings, placed and routed top       ``scripts/check_floorplan_top.py``
``check-units``                routed tile and top databases             ``scripts/unit_cells.py``
``checks-bad``                 the bad inputs of section 7               reset, tile scan and SLVT checks
``check-scan-top-bad``         the top's bad scan inputs                 ``scripts/scan_shift.py``
``flat-timing-bad``            one tile without parasitics               ``scripts/flat_timing.tcl``
``top-latency-bad``            spread and latency limits of 0 ps         ``scripts/tile_clock_latency.tcl``
``check-floorplan-top-bad``    placed top with its south row at R0       ``scripts/check_floorplan_top.py``
``check-units-bad``            a missing database, an RVT inverter       ``scripts/unit_cells.py``
``check-lef``                  the hand-off's LEF of both levels         ``scripts/check_lef.py``
``check-lef-bad``              three broken copies of those LEFs         ``tests/cases/lef_bad/break_lef.py``
``check-handoff-sdc``          the hand-off's netlists, SPEF and SDC     ``scripts/handoff_sdc_check.py``
``check-handoff-sdc-bad``      a func file without output budgets, a     ``scripts/handoff_sdc_check.py``
                               missing hand-off folder
=============================  ========================================  ===================================

Every check reads the routed database after the ECO stage, or the netlist
written from it, so that the tree's, the repair's and the ECO's cells are
counted. ``make signoff`` runs them all, beside the top's sign-off run,
and the two hand-off checks with their bad inputs after ``make handoff``
(``make handoff-checks``, section 10).

2. Four-State Reset Check
=========================

2.1 Sequence
------------

The testbench drives every input to a known value and holds ``rst_n`` and
``ring_rst_n`` low for 72 core cycles, which spans three ``ring_clk`` edges.
Both resets are then released and the control outputs are sampled between
clock edges in every cycle. After 400 idle cycles one crossing is sent and a
Level-1 accept for it follows 100 cycles later. The ring is never loaded, so
``cfg_ready`` stays low and the accept is answered with a flagged record.
Every register without a reset, the ring contents and the macros start
unknown.

The outputs that are checked are listed below. Data outputs, ``ring_out``
(the ring has no reset) and ``scan_out`` are not checked.

=============  ==========================  ===============================================
Level          Bench                       Control outputs
=============  ==========================  ===============================================
``ttag_top``   ``tb/xcheck_tb.sv``         ``trig_out_valid``, ``ro_valid``, ``ro_last``
``ttag_tile``  ``tb/xcheck_tile_tb.sv``    ``cand_valid``
=============  ==========================  ===============================================

The tile bench sends a second crossing with ``cfg_ready`` high and the ring
still unloaded, so its scores are unknown while ``cand_valid`` must not be.

2.2 Models
----------

The check runs Icarus with ``-g2012 -gsupported-assertions``. The RTL takes
its files from ``design.json``. The PDK's macro model does not parse in
Icarus, so ``tb/fakeram_256x128.sv`` stands in for it, with a word written
whole and an unknown output in any cycle without ``ce_in``. Icarus refuses
``ratio_divider``, whose pipeline arrays mix a continuous assignment and
registers, so that datapath module is elaborated by Yosys into plain Verilog
first. Cells come from the PDK's R-flavour Verilog, renamed for the L and SL
flavours by ``scripts/kit_cells.py``. The clock gate ``ICGx2_ASAP7_75t_L``
is one of them.

Note that an ``if`` on an unknown condition takes its ``else`` branch in RTL,
which can hide an unknown value. The netlist run has no such optimism.

3. Scan Shift Simulation
========================

The chains are traced in the netlist from ``scan_in[k]`` to ``scan_out[k]``
through the ``SI`` pins, passing buffers and inverters. A chain that forks,
loops or ends early fails, and so does a scan flop on no chain. The trace
gives each chain's length and its inversion, because every SDFH stage
inverts.

The testbench holds ``scan_en`` high and every other input low. For each
chain in turn, it pulses only that chain's clock at 100 MHz for twice the
chain length, feeding a pseudo-random pattern, and compares the second half
of ``scan_out[k]`` with the first half of the pattern. Pulsing one clock at a
time also shows a flop that sits on the wrong clock. Flop outputs carry
10 ps in the cell models, so a flop behind a clock gate takes the old value
of its neighbour.

The chains of the placed tile are listed below.

=====  ============  ======  ==========
Chain  Clock         Flops   Inversion
=====  ============  ======  ==========
0      ``clk``       2412    none
1      ``ring_clk``  1513    inverting
=====  ============  ======  ==========

For the top, ``scripts/flatten_netlist.py`` first expands the eight tile
instances into the top's netlist, prefixing each tile's nets and cells with
its instance name. The top has 18 chains: chains 0 (``clk``) and 1
(``ring_clk``) of its own, then chains 2 + 2t and 3 + 2t through tile t.
Two options keep the run short at this size. With ``--parallel`` every chain
of one clock shifts at the same time, each with its own pattern and its own
comparison, and with ``--cone`` only the cells that feed the flops' ``SI``,
``SE`` and clock pins and the scan outputs are simulated, with the flops'
``D`` pins left open. The second is exact while ``scan_en`` is high, and a
flop whose ``SE`` is low loads an open input and fails the comparison. The
top runs in Verilator, whose copy of the cell library replaces the kit's flop
and latch tables by two-state processes, because the tables race there.

4. Clock Latency and Boundary Hold
==================================

``scripts/tile_clock_latency.tcl`` reports, for each tile and corner, the
propagated latency from the ``clk`` port to the tile's pin plus the largest
internal insertion of the tile's view, against the 590 ps cap. It also gives
the spread over every register of the hierarchy: the top's registers by their
own arrival, and the tiles' registers by the pin's arrival plus the view's
shortest and longest insertion. The run fails when a tile is over the cap,
or when the spread exceeds 100 ps at any corner. ``make top-latency-bad``
sets the spread limit and then the latency cap to 0 ps, under any routed
top's figures, and must see both runs fail. Its reports go to a folder of
their own.
``make top-latency`` runs it on the routed top with its extracted
parasitics, and writes ``runs/ttag_top_clock_latency.txt`` when it passes.
On the fourth run's layout (run 21) it fails, with a spread of 132.5 ps at
SS; the report was copied to ``runs/ttag_top_clock_latency.txt`` by hand,
so that the miss stands in the record.

``scripts/boundary_hold.py`` counts the hold buffers that the top put in
front of each tile's inputs and behind each tile's outputs, and the longest
chain of them, in ``runs/ttag_top_boundary_hold.txt``.

5. Flat Timing
==============

``scripts/flat_timing.tcl`` times the top with the tiles' own gates instead
of their views. One OpenSTA session per corner and mode reads the corner's
libraries, the tile's and the top's final netlists, the top's parasitics and,
for each tile instance, the tile's parasitics with ``read_spef -path``. A
missing input, an unlinked instance or a tile without annotated parasitics
fails the run before any timing. ``make flat-timing`` runs SS and FF in every
mode and writes ``build/flat_timing``.

The shift mode leaves ``scan_en`` free, so that mode also reports the worst
setup and hold path from ``scan_en``, through the tiles' pins to their
registers, and fails when no such path is timed. In the release run (run
45) it read +5,055.5 ps setup at SS and +44.2 ps hold at FF.

6. SLVT Share
=============

Every standard cell of a partition is counted except taps, fill and decap.
Macros and tile instances are not counted at the top. A cell is SLVT when its
master name ends in ``_SL``. The specification allows SLVT on at most 35% of
the cells of each partition, and the check fails above that. Utilization is
reported as the area of every cell but fill, macros included, over the core
area.

7. Bad Inputs
=============

Each check is run on the bad inputs listed below by ``make signoff-bad``,
which passes only when every one of them ends in ``FAIL``.

=================================================  ===========================================
Input                                              Fault
=================================================  ===========================================
``tests/cases/xcheck_bad/readout_no_valid_reset``  ``ro_valid`` loses its reset, in an RTL copy
``tests/cases/scan_bad/swap_link``                 two neighbours in chain 0 exchange ``SI``
``tests/cases/scan_bad/hold_enable``               one flop of chain 1 has ``SE`` tied low
``tests/cases/vt_bad/swap_to_slvt``                every second LVT cell of the tile made SLVT
``tests/cases/scan_bad/top_swap_link``             two neighbours in the top's chain 0 exchange ``SI``
``tests/cases/scan_bad/top_hold_enable``           one flop of chain 8 in ``u_tile3`` with ``SE``
                                                   tied low
``flat-timing-bad``                                ``u_tile3`` left without its parasitics
``tests/cases/flat_bad/scan_en_held``              the shift mode with ``scan_en`` held at 1
``check-floorplan-top-bad``                        the placed top with its south row at R0
``check-units-bad``                                a missing database, and one inverter of the
                                                   tile swapped to the kit's R flavour
``top-latency-bad``                                spread and latency limits of 0 ps
=================================================  ===========================================

Each bad target also checks the reason on the closing line, so an input
that fails for another cause (a wrong argument, a missing file) does not
count. In the release run the bad inputs failed as below::

   FAIL scan_shift ttag_top: 1 scan flops on no chain, first u_cand_merge/g_half[0].u_half/middle_list[135]$_DFF_P_
   FAIL scan_shift ttag_top: chain 8 shifts wrongly: clk length 2412 compared 13068 mismatches 6491 unknown 0
   FAIL flat_timing slow: func: drivers without parasitics: 32271 in u_tile3
   FAIL flat_timing slow: shift: no setup path from scan_en is timed in the shift mode
   FAIL check_floorplan_top south_row_r0.odb placed: 2 of 29 checks: tile orientation, tile pins face the spine
   FAIL unit_cells build/checks/units/missing.odb: cannot read the database (Failed to open 'build/checks/units/missing.odb' for reading)
   FAIL unit_cells ttag_tile: master INVx1_ASAP7_75t_R has flavour R, not one of L, SL

The tile's scan targets had been failing on their clock list, which a comma
split inside the make function, rather than on the broken chain. The clock
lists are now make variables, and the tile's hold case fails with
``chain 1 shifts wrongly`` and 762 mismatches.

8. H-Tree Layers
================

With the plan's trunk and H-tree (the default since the tenth run;
``TOP_CLOCK_HTREE=0`` builds the stock tree instead),
the top's global-route stage lifts the trunk and branch nets' global-route
segments from M4 and M5 to M6 and M7 (``scripts/htree_segments.py``) and
runs ``scripts/htree_layers.py --guide`` on the guides it writes; the
finish stage runs ``scripts/htree_layers.py --def`` on the routed DEF.
Each stage stops when the check fails: a trunk or branch net with less
than 90% of its length on M6 and M7, no such net at all, or a routing
statement that the script does not understand. It was seen to fail on the
eighth run's guides (all six nets on M4 and M5, 0% on M6 and M7) and on
the seventh run's routed DEF (no H-tree net), and to pass on the ninth
run's guides (90.7 to 96.7%) and routed DEF (96.2 to 99.5%) and on the
tenth run's guides (90.7 to 96.7%) and routed DEF (93.0 to 99.6%); the
lines are in ``runs/ttag_top_htree_trial.txt``.

``scripts/test_htree_segments.py``, run by ``.ci/run``, gives the lift a
trunk net as the router writes it and a signal net, and checks the
lifted output line for line, that a lifted net is kept as it is, and that
the script fails on a net with wires on both layer pairs, on a file with
no trunk net, on a segment it does not understand and on a net without
its closing line.

The global-route repair's port setup margin (``set_core_port_max_extra``
in ``flow/top/settings.tcl``) is a flow step, not a check; its test,
``scripts/port_extra_probe.tcl``, is run by hand on a top database. On
the ninth run's global-route database it moved the worst setup slack
from ``ro_ready`` and to ``ro_valid`` by exactly -15 ps and back, and
refused to run without the port budgets' reference (Top Back End, Tenth Run,
section 1).

9. Top Floorplan Check
======================

``scripts/check_floorplan_top.py`` holds a placed or routed top database and
``flow/top/settings.tcl`` to the top's floorplan (Floorplan, sections 1 to 5).
Like the other checks it prints one ``PASS`` or ``FAIL`` line for each item
and closes with a line that begins ``PASS check_floorplan_top`` or
``FAIL check_floorplan_top``. A database, settings file or RTL header that
it cannot read fails the run.

The items are listed below.

=====================  ==============================================================
Item                   Target
=====================  ==============================================================
settings               ``top_routing_layer`` M7, ``tile_channel`` at most 10 um,
                       ``ram_master_name`` fakeram_256x128, ``scan_chains`` clk 0
                       ring_clk 1
tiles                  eight fixed ``ttag_tile``, ``u_tile0`` to ``u_tile3`` in the
                       north row and ``u_tile4`` to ``u_tile7`` in the south row, west
                       to east and in four columns
tile orientation       north row R0 and south row MX, and every signal pin except
                       ``ring_in`` and ``ring_out`` on the edge facing the spine
tile channels          within 0.2 um of ``tile_channel`` and at most 10 um
SRAMs                  six fixed fakeram_256x128 in three columns and two rows at the
                       west edge of the core, bank 0 north, macro m in column m, and
                       every signal pin on the macro's east edge
channel keep-outs      one soft blockage ``ram_channel`` wide east of each SRAM
                       column, over the full core height
pins                   every port of the RTL top on its edge by interface, as in
                       Floorplan, section 4, with ``jet_in_*`` and ``trig_out_*``
                       between the tile rows and ``l1a_*`` and ``ro_*`` over the
                       west strip
clock pin              south edge, in the mouth of the first SRAM channel
routing layers         signal and clock layers of the database at most M7, and no
                       signal pin, route guide, wire or special wire above M7
M8 and M9              special wires of ``VDD`` and ``VSS`` and of no other net
scan ports             18 ``scan_in`` and ``scan_out`` ports, as in the RTL, each
                       reaching its chain through buffers only
=====================  ==============================================================

A chain's ports reach the chain when ``scan_in[k]`` drives exactly one pin
and ``scan_out[k]`` is driven from the chain's end. For chains 0 and 1 these
are the ``SI`` and ``QN`` pins of ``SDFH`` flops, and for chains 2 + 2t + j
they are the pins ``scan_in[j]`` and ``scan_out[j]`` of tile t. The shift
itself is checked by the scan shift simulation (section 3).

The stage is detected from the database. It is taken as routed when any
signal net has wires, and ``--stage`` can set it. A routed database must
have wires, and the wires of every signal net are then decoded shape by
shape, with each via counted on its upper layer.

``make check-floorplan-top`` runs the check on
``build/ttag_top/3_3_placed.odb`` and then on ``TOP_FLOORPLAN_DB``
(``build/ttag_top/6_final.odb`` unless set), and keeps the output in
``build/checks/floorplan_top``. Both databases are prerequisites, which
make rebuilds only when their stages' inputs change.

The bad input ``tests/cases/floorplan_top_bad/south_row_r0.py`` turns the
four south-row tiles of the placed top to R0 in place and writes the copy
into ``build/checks/floorplan_top``. ``make check-floorplan-top-bad`` passes
only when the check fails on that copy with the lines below::

   FAIL  tile orientation                   north R0, south R0 (target R0, MX): u_tile4 R0, u_tile5 R0, u_tile6 R0, u_tile7 R0
   FAIL  tile pins face the spine           1520 pins: u_tile4 190 pins off its north edge, u_tile5 190 pins off its north edge and 2 more
   FAIL check_floorplan_top south_row_r0.odb placed: 2 of 29 checks: tile orientation, tile pins face the spine

The placed top of the release run passed all 29 items, with tile channels
of 7.968 to 8.016 um and the clock pin at x = 21.084 um in the channel
from 18.016 to 26.016 um. Its routed top (run 45) passed all 30, among
them M8 and M9 carrying only ``VDD`` and ``VSS``.

10. Hand-Off Checks
===================

Two checks read the hand-off folder once it is written. ``check-lef`` holds
the abstracts of both levels to the pin edges and layers of the
integration notes (Minicoy-TTAG Integration Notes, sections 1.3 and 2.1),
the supply pins to their one layer, and the obstructions to the core on
every layer below the top one and, on the top's M9, to the outline less the
supply straps with no gap and no overlap. ``check-handoff-sdc`` times every
level and mode twice in fresh ``sta`` sessions, once with the written SDC
file and once with the repository's mode file, and requires the same worst
setup at SS, worst hold at FF and endpoint counts (Minicoy-TTAG Integration
Notes, section 1.7.2). Each has a bad target, which passes only when the
check fails on its bad inputs with the expected reason::

   FAIL check_lef m9_gap.lef: M9 leaves 1,352.890 um2 of the outline open
   FAIL check_lef jet_pin_m5.lef: pin jet_in_data[0] on M5, not on M4 or M6 as Integration Notes, section 2.1 gives for the west edge
   FAIL check_lef ring_in_m5.lef: pin ring_in on M5, not on M4 as Implementation Plan, section 6 gives for the west edge
   FAIL handoff_sdc_check ttag_tile func: setup endpoints at SS 7818 written against 7918 repository; ttag_tile func: hold endpoints at FF 7818 written against 7918 repository

These lines are from the checks on the release run's hand-off (run 45)
with the top's abstract written again by the current script.

11. Run Records and Database Sums
=================================

``scripts/run_record.py`` writes the record of a ``make signoff`` run and,
with ``excerpt``, copies a sign-off log into ``runs/`` with the build
folder given as ``build/`` and every line that names a folder outside the
repository left out. ``scripts/test_run_record.py``, run in CI, fails when
a committed ``runs/*.txt`` file names such a folder. It was seen to fail on
a record with an absolute build folder appended.

``make database-sums``, the last step of ``make signoff``, writes the
SHA-256 sums of both levels' stage databases and views into
``runs/ttag_databases.txt`` (``scripts/database_sums.sh``), and fails when
a level's final database or views are missing.
