.. ===========================================================================
.. integration.rst : placing ttag_top in the chip
.. ===========================================================================

================================
Minicoy-TTAG Integration Notes
================================

``ttag_top`` is placed in the chip as one hard block of 552.20 x 192.46 um
(106,276 um2). It holds eight instances of ``ttag_tile`` in two rows of four
on either side of a horizontal spine, and six ``fakeram_256x128`` readout
macros in three columns along the west edge. Jets enter on the west edge,
trigger objects leave on the east edge, and the Level-1 accept and readout
ports sit on the north edge. The core clock enters at the southwest corner.
Signals are routed on M1 to M7 inside the block, and M8 and M9 carry power.

The figures below are those of the release run, one ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of ``1c613b6`` into an empty
build folder, which built both levels from synthesis in 3 h 07 min. Its
top is run 45, the GDS stage of runs 43 to 45, and the top's sign-off run
reads ``SIGNOFF PASS ttag_top: 29 passed`` with +5.814 ps of setup slack
at SS and +6.028 ps of hold slack at FF. Its tile is run 42, whose
database is identical to that of run 38, and the tile's sign-off run reads
``SIGNOFF PASS ttag_tile: 27 passed`` with +103.4 ps and +16.3 ps. The
gate-level workload runs of the top's sign-off run on the final netlist
give 28 cycles and 220 triplets per crossing, and a constant latency of
62 core cycles from a crossing's first beat to its trigger object
(``latency_cycles`` 62, ``max_latency_cycles`` 62).

Release 1.0.2 (runs 52 to 55, commit ``19d90d3``) takes the placer's
mirroring pass in a fixed order, so that the top's tree stage rebuilds the
same (Top Mirroring Order, Release 1.0.2). Its tile equals run 42's, byte
for byte, and its top differs from run 45's from the end of the tree stage
on. The sections below give run 45's figures where they were measured on
the top's routed layout.

The current release is 1.0.3 (runs 62 to 65, commit ``e505949``). It
carries the readout mend, and its top was laid out again with the clock
tree's delay chains sized by the measured delay of their buffer and the
readout macros' clock pins delayed towards the registers (Top Clock Spread
Rebalanced, Release 1.0.3). One uninterrupted ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone read SIGNOFF PASS at both
levels: +5.491 ps of setup slack at SS and +6.641 ps of hold slack at FF,
61,316 routed cells, and a clock spread through the hierarchy of 57.1 ps
at SS. Its tile equals run 42's, byte for byte. Its hand-off sums are in
``runs/ttag_handoff_manifest.txt``, its stage databases in
``runs/ttag_databases.txt``, its latency in
``runs/ttag_top_clock_latency.txt``, its boundary hold buffers in
``runs/ttag_top_boundary_hold.txt``, its flat timing in
``runs/ttag_top_flat_timing_run65.txt`` and its sign-off figures in the
README. The tables below that give run 45's figures have not yet been
written again from release 1.0.3's layout.

The release run is the first to route the whole top with half of M2 kept
from the global router for the cells' pin access (``groute_m2_adjustment``
0.5). Its top placement and clock tree are identical to those of run 41,
and the layout differs from the global route on. The detailed route took
4,951 s against 5,970 s in run 41, and its first iteration left 32,827
violations against 42,403 (Both Levels, Eleventh Run, sections 2 and 3).
The setup slack moved from +5.619 ps to +5.814 ps and the hold slack from
+8.853 ps to +6.028 ps.

1. Views
========

1.1 Files
---------

``make handoff`` copies the views of both levels into ``build/handoff``,
writes the constraints of each mode from them (section 1.7), writes their
SHA-256 sums into ``build/handoff/MANIFEST.sha256`` and records the sizes
and sums in ``runs/ttag_handoff_manifest.txt``. The files of the top are
listed below with their sizes in the release run's hand-off (run 45). The
tile's views (``ttag_tile/``) are of the same kinds, with one SPEF for both
corners.

================================  ============  ======================================
File in ``ttag_top/``             Bytes         Contents
================================  ============  ======================================
``ttag_top.gds``                  169,685,296   layout, tiles and cells merged in
``ttag_top.lef``                  112,064       abstract for the chip's router
``ttag_top_slow.lib``             249,249       timing view, SS
``ttag_top_typical.lib``          248,946       timing view, TT
``ttag_top_fast.lib``             248,726       timing view, FF
``ttag_top.v``                    13,715,822    final netlist, hierarchical
``ttag_top_slow.spef``            122,886,001   parasitics, slow corner
``ttag_top_fast.spef``            122,886,001   parasitics, fast corner
``sdc/ttag_top.func.sdc``         129,914       functional mode (section 1.7)
``sdc/ttag_top.ring.sdc``         129,913       ring load mode
``sdc/ttag_top.shift.sdc``        129,841       scan shift mode
``sdc/ttag_top.views.sdc``        108,454       constraints of the timing views
================================  ============  ======================================

The sizes of the four SDC files are those that ``scripts/handoff_sdc.tcl``
writes from the release run's hand-off (run 45). That hand-off itself still
held copies of the repository's constraint files.

The slow corner is SS at 0.63 V and 100 C. Setup and hold are signed off
at SS and FF, and the clock-pin slew limit is applied at TT.

1.2 Layout
----------

The GDS holds the routed top with the standard cells and the tile's own GDS
merged in, so each of the eight tile instances is complete. The kit has no
layout for ``fakeram_256x128``, so each of the six macros is an empty cell
of that name, to be replaced by the chip's SRAM layout (section 8).

1.3 Abstract
------------

The LEF is written by ``flow/common/write_abstract.tcl`` from the routed
top with ``ABSTRACT_TOP_LAYER=M9``, in the slow corner's session. Before
``write_abstract_lef -bloat_factor 0`` runs, the script removes every
instance and puts an obstruction over the core on each routing layer below
the top layer. ``scripts/abstract_pins.py`` then moves the short wire piece
that continues each signal pin inward out of the obstructions and into the
pin, and ``scripts/supply_pins_lef.py`` keeps the supply pins on M9 alone
and blocks the rest of M9. The abstract holds the items below.

==================  =========================================================
Item                Contents
==================  =========================================================
signal pins         299, on the edges of section 2.1 (west and east on M4
                    and M6, north and south on M5 and M7). In run 45's
                    abstract 175 pins were joined on M4, 100 on M5 and 24
                    on M7.
supply pins         ``VDD`` and ``VSS``, each holding the 55 M9 straps of
                    its rail and nothing on the layers below
obstructions        the core on M1 to M8, merged with the wires that leave
                    it, and M9 over the whole outline outside the supply
                    straps
==================  =========================================================

M9 over the block is not a routing channel for the chip. The chip's supply
lands on the M9 straps under the bumps of section 7.2, one bump of each
rail every 50 um on its strap columns, and the drop figure of section 7.3
assumes that pattern. M8 and M9 carry power only. The abstract therefore
blocks M9 everywhere outside the supply pins' own M9 shapes, up to the
outline, and the chip needs no blockage of its own there. On M1 to M8 the
margin between the core and the outline (1.296 um west, 1.346 um east,
1.35 um south and 1.57 um north) stays open, because the signal pins of M4
to M7 lie in it.

The top's grid script defines no pin layer for the supplies (the tile's
defines M6), so the nets ``VDD`` and ``VSS`` have no block terminals of
their own, and ``write_abstract_lef`` writes the whole grid of each rail,
with every via, as the geometry of that rail's pin. The chip's supply
connects at the M9 straps only, and the obstructions already cover the
layers below. After the slow view session (``flow/top/backend.mk``)
``scripts/supply_pins_lef.py`` therefore rewrites the LEF with the M9
shapes of the supply pins alone. In run 45 it kept 110 shapes on M9 for
the two supply pins, 55 for each rail, and dropped 307,411 shapes and vias
on the other layers, so the LEF is 112,064 bytes against 16,915,308 in run
37. The script fails when it finds no supply pin, no M9 shape, or a line in
a supply pin that it does not understand.

The M9 blockage is made by the same script, because ``write_abstract_lef``
merges each layer's obstructions with the routed straps into one shape, so
an obstruction placed against a strap in the database would swallow it. The
script drops the M9 obstructions of the session (the straps once more, and
two bands at the core's south and north ends that ``write_abstract.tcl``
finds from the straps' y extents) and writes the outline less the supply
shapes as rectangles, band by band in y. The M9 blockage of a rebuild from
the release run's routed database (run 45), by the same session and
scripts, is listed below.

==============================  ============  ===============
Figure                          Count         Area (um2)
==============================  ============  ===============
outline, 552.20 x 192.46 um                   106,276.412
supply shapes on M9             110           36,384.074
obstructions on M9              223           69,892.338
gap and overlap on M9                         0
==============================  ============  ===============

The rebuilt LEF differs from the release run's in the M9 obstructions
alone (112 rectangles replaced by 223), and is 116,110 bytes. The release
run's hand-off, its manifest and the sizes of section 1.1 hold the earlier
LEF, in which M9 is open between the straps, until ``make handoff`` runs
again.

The tile's LEF blocks its core on M1 to M5 and, on M6, the spaces between
its straps with 64 nm kept clear beside each strap, and its M6 obstructions
repeat the straps themselves. Its supply pins are the M6 straps, and it
holds nothing on M7 and above, so the top routes over the tiles on M7 and
joins the tiles' straps from its own M7 straps (section 7.1). In run 42's
LEF the M6 obstructions and straps cover 95.8% of the core.

``make check-lef`` runs ``scripts/check_lef.py`` on both levels' written
LEFs, ``build/ttag_top/views/ttag_top.lef`` and
``build/ttag_tile/views/ttag_tile.lef``, or on others named by
``CHECK_TOP_LEF`` and ``CHECK_TILE_LEF`` (for example those of
``build/handoff``). It fails on any line that it cannot read, and unless
each LEF meets the rules below.

==================  ====================================  ==================================
Rule                ``ttag_top``                          ``ttag_tile``
==================  ====================================  ==================================
signal pins         edge and layer of section 2.1         south edge on M5, ``ring_in`` west
                                                          and ``ring_out`` east on M4
                                                          (Implementation Plan, section 6)
supply pins         ``VDD`` and ``VSS``, on M9 only       ``VDD`` and ``VSS``, on M6 only
core                covered on M1 to M8                   covered on M1 to M5
top layer           M9 outline covered by obstructions    reported as written, not judged,
                    and supply shapes, with no gap and    because the top is routed and
                    no overlap                            signed off against it
above the top       no shape                              no shape on M7 and above
==================  ====================================  ==================================

``make check-lef-bad`` writes three broken copies (one M9 obstruction
dropped from the top, ``jet_in_data[0]`` of the top moved to M5, and
``ring_in`` of the tile moved to M5) and passes only when the check rejects
each with its own message. On the rebuilt top and run 42's tile the check
passes, and each broken copy is rejected. The release run's top fails it,
with 68,346.981 um2 of the M9 outline open (``runs/ttag_lef_check.txt``).
``make signoff`` does not run either target, so they are run after ``make
handoff``.

1.4 Timing views
----------------

There is one Liberty view per corner, each written in its own session by
``write_timing_model`` from the routed top with its extracted parasitics
and propagated clocks. The tiles are timed through their own views and the
macros through their typical view. The arcs are referred to the ``clk`` and
``ring_clk`` pins, so the clock-to-output arcs and the setup and hold
arcs carry the top's own clock insertion delay (section 3.2). The chip must
not add that insertion again as latency on the block's clock pins.

The views are written without a driving cell on the inputs, because its
delay would enter every arc. The typical view is timed on the slow corner's
SPEF, which is the same extraction (section 1.6). Run 45's views were
written with no exception on ``scan_en``, so they carry the setup and hold
arcs of its registers against the clock pins. The ``scan_en`` arcs of the
slow view are listed below, each the larger of rise and fall.

===========  ============  ============
Arc          ``clk``       ``ring_clk``
===========  ============  ============
setup        3,791.7 ps    3,854.5 ps
hold         304.7 ps      -343.0 ps
===========  ============  ============

The 10 ns test clock meets these arcs, and the 891 ps period cannot. The
chip's functional timing must therefore hold ``scan_en`` at 0, as the
block's own func and ring modes do.

1.5 Netlist
-----------

The netlist is the top's final netlist after fill, written before
extraction. It is hierarchical, so the eight ``ttag_tile`` instances need
``ttag_tile.v``, and ``fakeram_256x128`` is a black box.

The hand-off netlists of both levels are written without taps, fill and
decap. These cells have no Liberty view and no logic, and the GDS holds them.
Both finish stages take the masters that match ``TAPCELL_*``, ``FILLER*``
and ``DECAP*`` from the database's libraries and pass them to
``write_verilog -remove_cells``. The netlists of runs 42 and 45 hold none
of these cells, and flat timing of run 45 read 319,297 leaf cells, every
one with a Liberty view, and left none out.

1.6 Parasitics
--------------

The kit has one set of extraction rules, so one extraction serves the slow
and the fast corner. The top's finish stage writes that extraction twice,
as ``ttag_top_slow.spef`` and ``ttag_top_fast.spef``, and the tile writes
it once, as ``ttag_tile.spef``. The sign-off runs of runs 42 and 45 note
the same (one set of RC rules serves the slow and the fast corner). For
flat timing the tile's SPEF is read once for each instance with
``read_spef -path``.

1.7 Constraints by mode
-----------------------

The hand-off holds one SDC file for each mode of each level and one for its
timing views, and each is read on its own. ``scripts/handoff_sdc.tcl``
writes them during ``make handoff``, one OpenSTA session for each file. The
session reads the hand-off netlist and parasitics with the kit's SS and FF
libraries, sources the repository's mode file of the same name, propagates
the clocks and writes the result with ``write_sdc``. The script then adds
the banner, the reference registers and the reason of each exception. The
files hold no ``source`` command, variable or procedure. Every budget is a
plain ``set_input_delay`` or ``set_output_delay`` with its clock, value and
``-reference_pin``. Times are in ps and loads in fF. The files of the top
are listed below, and the tile's are of the same kinds.

=========================  ==================================================
File                       Use
=========================  ==================================================
``ttag_top.func.sdc``      functional mode, ``clk`` at 891 ps, ``ring_clk``
                           at 20 ns, ``scan_en`` held at 0
``ttag_top.ring.sdc``      ring load mode, the same constraints as func
``ttag_top.shift.sdc``     scan shift, both clocks at 10 ns, ``scan_en``
                           free (section 6.2)
``ttag_top.views.sdc``     the Liberty views (section 1.4), with no driving
                           cell and ``scan_en`` free at 891 ps
=========================  ==================================================

Each file holds the clocks with their propagated latency, the port budgets,
the bound from ``ring_clk`` to ``clk``, the output loads,
``BUFx4_ASAP7_75t_L`` on every input except in the views file, the case
analysis of its mode and the derates. Every file except the top's views file
also sets the clock uncertainty. The top's Liberty views leave uncertainty to
the chip's own constraints for its clocks, so that it is not counted twice,
and the top's views hold slack is therefore 8 ps above the func file's. In the repository the mode files
source their parts (``ports``, ``driver`` and ``paths`` of the top,
``clocks``, ``ports``, ``driver`` and ``crossings`` of the tile), and the
sign-off reads them there. The placement file (``flow``) has no hand-off
copy.

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Derates are
5% early and late, and 10% on the macros. The two clocks are asynchronous.
Paths from ``ring_clk`` to ``clk`` are bounded to 891 ps without clock
latency and have no hold check, so the chip must treat the two clock pins
as unrelated.

1.7.1 Reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget of a clock counts from one register's clock pin, which the
sign-off command's ``at_mean_arrival`` chooses. It takes the mean of the
clock's register arrivals at each corner loaded in the session and picks the
register whose largest offset from those means is smallest. The sign-off
loads one corner in each session, so it can choose another register at each
corner. Run 45's sign-off took
``u_cand_merge/g_column[3].u_column/list[181]$_DFF_P_`` at SS and
``u_cand_merge/g_column[2].u_column/list[148]$_DFF_P_`` at FF for ``clk``.
The generator loads SS and FF together, so each file names one register
that serves both corners, and its header lists that register's arrival and
the mean of the clock's registers at SS and FF.

In an OpenSTA session without a database, ``at_mean_arrival`` also counts the clock
pins of the tile views and of the SRAM macros in the mean that it ranks
against. The sign-off leaves them out. For the top this mean is 494.6 ps
instead of 494.8 ps for ``clk`` and 445.4 ps instead of 497.5 ps for
``ring_clk`` at SS. The choice of ``ring_clk`` still falls on one of its 28
registers, none of which lies more than 0.85 ps from their mean
(section 3.2). The headers give the
mean of the registers alone. The registers chosen on the release run's
hand-off (run 45) are listed below for the func, ring and shift files.

=====  ============  =============================================  ==============  ==============
Level  Clock         Reference register                             SS arrival      FF arrival
                                                                    (mean) in ps    (mean) in ps
=====  ============  =============================================  ==============  ==============
tile   ``clk``       ``u_feature/m2_ik_delay[0][8]$_DFF_P_``        148.4 (148.4)   88.8 (88.9)
tile   ``ring_clk``  ``u_ring/tree_config[856]$_DFF_P_``            211.0 (211.1)   125.4 (125.4)
top    ``clk``       ``u_jet_buffer/active_west[70]$_DFF_P_``       493.4 (494.8)   327.4 (326.4)
top    ``ring_clk``  ``u_ring_top/shift_count[5]$_SDFFE_PN0P_``     496.6 (497.5)   309.0 (309.9)
=====  ============  =============================================  ==============  ==============

The views files take the same registers. Their arrivals are lower, by
8.0 ps at SS for the top's ``clk``, because the views have no driving cell
on the clock pins. Run 45's Liberty views were each written in a session of
one corner, so their budgets counted from the register chosen at that
corner alone.

1.7.2 Check against the repository
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-sdc`` times each level and mode twice, in fresh ``sta``
sessions that read only the kit's SS and FF libraries, ``fakeram_256x128``
and the hand-off folder. One session reads the written file from the
level's hand-off folder. The other sources the repository's mode file from
the repository's root, with ``/opt/signoff/sdc.tcl`` and propagated clocks.
The two sessions' worst setup slack at SS and worst hold slack at FF must
agree within 0.5 ps, and their numbers of timed endpoints exactly.
``scripts/handoff_sdc_check.py`` fails on any disagreement, on a missing
file, on a warning while the constraints are read and on a session that
ends without its result. ``make check-handoff-sdc-bad`` removes the output
budgets from the tile's written func file and requires the check to fail
on the endpoint count, then points it at a missing folder. The figures for
the release run's hand-off (run 45) are listed below
(``runs/ttag_handoff_sdc_check.txt``). The written and the repository's
files gave the same figures in every row.

=====  =====  ==============  ==============  ==============  ==============
Level  Mode   Setup at SS     Endpoints       Hold at FF      Endpoints
              (ps)            at SS           (ps)            at FF
=====  =====  ==============  ==============  ==============  ==============
tile   func   +103.406        7,918           +16.672         7,918
tile   ring   +103.406        7,918           +16.672         7,918
tile   shift  +3,117.265      11,844          +16.176         11,844
tile   views  -1,350.423      11,844          +16.672         11,844
top    func   +5.814          17,209          +6.028          17,208
top    ring   +5.814          17,209          +6.028          17,208
top    shift  +215.160        25,014          +6.028          25,013
top    views  -4,849.406      25,014          +14.028         25,013
=====  =====  ==============  ==============  ==============  ==============

The views files leave ``scan_en`` free at 891 ps, so their setup slack is
negative, as section 1.4 expects. In the tile that path runs from
``scan_en`` to the ``SE`` pin of ``u_ring/tree_config[420]``. The check
took 284 s at four sessions at a time. Its func and shift figures lie
within 0.4 ps of those of the sign-off runs of runs 42 and 45 (section 6.2),
which read their own extraction.

1.8 Manifest
------------

``build/handoff/MANIFEST.sha256`` lists the 23 files of the hand-off, 11
of the tile and 12 of the top, with their SHA-256 sums, and leaves itself
out. The same sums and each file's size are in
``runs/ttag_handoff_manifest.txt``, which holds the last release run's
hand-off. The files are checked with::

   cd build/handoff && sha256sum -c MANIFEST.sha256

A rebuild gives the same tile, and the same top from a given tree
database, byte for byte, but the top's tree stage does not repeat (section
9). The SPEF files also differ in their ``*DATE`` line, which the writer
fills with the time of writing. The stage databases of each
release are summed in ``runs/`` as well, so that a rebuild can be told
apart from the build that made the hand-off (section 9).

2. Pins and Port Budgets
========================

2.1 Pins by edge
----------------

The pins are listed below by edge and interface. Their functions are given
in the interface document (Minicoy-TTAG Interface, section 1) and their
exact positions in the LEF.

=======  ====================================  =====  ======  ================================
Edge     Ports                                 Pins   Layers  Span
=======  ====================================  =====  ======  ================================
west     ``jet_in_*``                          110    M4, M6  height of the spine
east     ``trig_out_*``                        65     M4, M6  height of the spine
north    ``l1a_*``, ``ro_*``                   80     M5, M7  over the west strip
south    ``clk``                               1      M5, M7  mouth of the first SRAM
                                                              channel, 21.1 um from the
                                                              die's west edge in run 45
south    ``rst_n``, ``ring_*``, ``scan_en``,   11     M5, M7  west half of the west strip
         ``scan_in`` and ``scan_out`` [0:1]
south    ``scan_in`` and ``scan_out`` of the   32     M5, M7  channel west of each tile
         tile chains, 8 per tile column                       column
=======  ====================================  =====  ======  ================================

2.2 Port budgets
----------------

A budget is the delay outside the block, between the port and the chip's
register. It counts from the clock edge at the clock pin of the top's
register whose arrival lies nearest the mean of the top's registers
(``-reference_pin``, chosen by ``at_mean_arrival``). The hand-off's SDC
files name that register for each clock, with its arrival at SS and FF
(section 1.7.1). The same budgets hold
in every mode, at the periods of section 2.3. Every minimum budget is 0, so
a signal must not change before that reference edge.

======================================  ============  =========  ==================
Ports                                   Clock         Direction  Max budget
======================================  ============  =========  ==================
``jet_in_*``                            ``clk``       in         400 ps
``trig_out_*``                          ``clk``       out        450 ps
``l1a_*``, ``ro_ready``                 ``clk``       in         360 ps
``ro_data``, ``ro_valid``, ``ro_last``  ``clk``       out        360 ps
``rst_n``                               ``clk``       in         400 ps
``ring_rst_n``, ``ring_en``,            ``ring_clk``  in         8 ns
``ring_in``
``ring_out``                            ``ring_clk``  out        8 ns
``scan_en``                             ``clk``       in         300 ps, shift only
``scan_in``, ``scan_out`` [2k]          ``clk``       in, out    300 ps
``scan_in``, ``scan_out`` [2k+1]        ``ring_clk``  in, out    300 ps
======================================  ============  =========  ==================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF, in the constraints and in the sign-off configuration's port table.
The scan ports keep their 300 ps at the functional periods too, because the
tile chains' ports are timed in func and ring through the tiles' views. The
``rst_n`` budget is the project's own, equal to the jet input's.

2.3 Modes
---------

The clock periods of each mode are listed below.

=========  ===========  ============  =============================================
Mode       ``clk``      ``ring_clk``  ``scan_en``
=========  ===========  ============  =============================================
func       891 ps       20 ns         0
ring       891 ps       20 ns         0, the core idle (section 5)
shift      10 ns        10 ns         timed from its port (section 6.2)
=========  ===========  ============  =============================================

3. Clock
========

3.1 Entry and tree
------------------

``clk`` enters on the south edge at the mouth of the first SRAM channel.
A trunk of ``BUFx16f`` repeaters at most 150 um apart runs north on M7 and
east along the spine on M6 to its centre, and a two-level H-tree on M6
reaches four column taps and a fifth tap for the SRAM strip. The trunk and
branch nets carry a rule of three times the minimum width (96 nm) and twice
the minimum spacing. In run 45's routed layout 91.1 to 99.9% of each trunk
and branch net lies on M6 and M7.

3.2 Insertion delay
-------------------

The clock arrival at the registers of the hierarchy, from the ``clk`` pin,
is listed below for run 45, routed and extracted (``make top-latency``).
The top's registers are taken at their own arrival, and the tiles'
registers at their pin's arrival plus the shortest and longest insertion of
the tile's view.

=========  ============  ============  ============  ============  ============
Corner     Top min (ps)  Top max (ps)  Tile min      Tile max      Spread (ps)
                                       (ps)          (ps)
=========  ============  ============  ============  ============  ============
SS         483.2         557.4         507.8         559.8         76.6
TT         389.7         432.8         398.4         440.8         51.1
FF         333.1         366.6         334.8         373.4         40.3
=========  ============  ============  ============  ============  ============

The spread limit through the hierarchy is 100 ps. The sign-off run of run
45 passed its ``clocks`` check (24 of 24 items, port skew and clock-pin
slew included). The same check puts the mean arrival of ``ring_clk`` at
the top's 28 ring registers at 497.5 ps at SS, 377.3 ps at TT and 309.9 ps
at FF, with none of them more than 0.85 ps from that mean.

3.3 Latency per tile
--------------------

The latency of each tile's registers is listed below for run 45. It is the
propagated latency from the ``clk`` pin to the tile's pin, plus the largest
internal insertion of the tile's view (161.2 ps at SS, 119.2 ps at TT and
96.4 ps at FF), against the cap of 590 ps.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Tile       SS pin      SS total    TT pin      TT total    FF pin      FF total
           (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
=========  ==========  ==========  ==========  ==========  ==========  ==========
u_tile0    393.5       554.7       316.7       435.9       272.1       368.5
u_tile1    384.2       545.4       304.9       424.1       258.6       355.0
u_tile2    394.8       556.0       313.2       432.4       265.8       362.2
u_tile3    390.3       551.5       307.9       427.2       259.8       356.2
u_tile4    398.6       559.8       321.5       440.8       277.0       373.4
u_tile5    384.7       546.0       305.4       424.7       259.2       355.6
u_tile6    393.9       555.1       312.2       431.5       265.0       361.3
u_tile7    392.1       553.4       309.7       428.9       261.4       357.8
=========  ==========  ==========  ==========  ==========  ==========  ==========

Every tile passes at every corner. The top put 7 of its 1,609 hold buffers
at the tiles' pins in run 45, two at ``u_tile0``, four at ``u_tile4`` and
one at ``u_tile7``.

3.4 Clock root
--------------

The chip's clock root must provide the items below at the block's pins.

==========================  ===================================================
Item                        Value
==========================  ===================================================
``clk``                     1.122 GHz (891 ps) in func and ring, 100 MHz in
                            shift, at the south pin of section 2.1
``ring_clk``                50 MHz in func and ring, asynchronous to ``clk``,
                            100 MHz in shift
driver                      at least the strength of ``BUFx4_ASAP7_75t_L``,
                            with which both clock pins were signed off
uncertainty                 27 ps setup and 8 ps hold were signed off, and
                            jitter at the pin beyond these is not covered
chip registers on the       clocked at the ``clk`` pin's arrival plus the
top's ports                 top's mean register arrival, which was 494.8 ps
                            at SS, 387.8 ps at TT and 326.4 ps at FF in run
                            45, and none of the 259 port registers lies
                            further from it than 27.4, 13.5 and 12.4 ps
                            respectively
clock-pin load              ``clk`` 2.52, 2.70 and 2.98 fF and ``ring_clk``
                            4.59, 4.79 and 5.09 fF at SS, TT and FF, in run
                            45's timing views
==========================  ===================================================

The 590 ps cap and the 100 ps spread count from the ``clk`` pin, and the
chip's own latency to the pin comes on top of them. The reference register
of the port budgets (section 2.2) is named in each hand-off SDC file with
its arrival at SS and FF (section 1.7.1). The sign-off and flat timing
choose it again in each session, one corner at a time. Run 45's flat
timing took ``u_tile1/u_feature/m2_w_delay[3][11]`` at SS and
``u_tile6/jet1_0[4]`` at FF for ``clk``.

4. Resets
=========

Both resets are synchronous and active low, so their clocks must run while
they are low. Datapath registers, the ring's contents and the macros have
no reset. The behaviour of each reset alone is given in the specification
(Minicoy-TTAG Functional Specification, section 11.2) and summarized below.

==============  ============  ===========================  ===============================
Reset           Clock         Shortest pulse               First transfer after release
==============  ============  ===========================  ===============================
``rst_n``       ``clk``       sampled low at one edge R,   sampled at R + 4, when high
                              within its 400 ps budget     from R + 1 on
``ring_rst_n``  ``ring_clk``  sampled low at one edge,     shift at the edge after the
                              within its 8 ns budget       one that first samples it high
==============  ============  ===========================  ===============================

In general a first beat or an L1A sampled at edge K is accepted only when
``rst_n`` was sampled high at edges K - 3 to K. What each reset does alone
is listed below.

==============  ==================================================================
Reset           Effect alone
==============  ==================================================================
``rst_n``       Resets the core clock domain. ``trig_out_valid``, ``ro_valid``
                and ``ro_last`` are sampled low from R + 2, the L1A queue
                empties, crossings in flight are lost with no object and no
                record, positions restart at 0 and the written flags clear.
                The ring contents, ``ORBIT`` and the ring-done flag are
                unchanged, so no reload is needed.
``ring_rst_n``  Resets the ring control and the ring-done flag. A load stops,
                and the contents keep the bits shifted so far. ``cfg_ready``
                falls two or three core cycles after the ``ring_clk`` edge
                that follows the one that samples the reset. Crossings in
                flight finish and their records are written, with slots
                captured after ``cfg_ready`` falls taken as empty, but no
                object is sent while ``cfg_ready`` is low, and no crossing is
                accepted.
==============  ==================================================================

The edge that first samples ``ring_rst_n`` low still shifts, because each
segment registers the reset. At power-up both resets must be held low over
at least one edge of each clock. The four-state reset check holds them for
72 core cycles, which spans three ``ring_clk`` edges.

5. Ring Load
============

The thresholds, feature selects and leaves of every tile and the top's
``ORBIT`` are one shift register clocked by ``ring_clk``. Its order and
fields are given in the specification (Minicoy-TTAG Functional
Specification, section 10.1, Order and contents). With ``N_TREES`` = 8 its
segments are as listed below.

=============  ==========  =====================================
Segment        Bits        Contents
=============  ==========  =====================================
top            12          ``ORBIT``
tile t         1,512       8 tree blocks of 189 bits
whole ring     12,108      RING_LEN = 12 + 8 x 189 x N_TREES
=============  ==========  =====================================

The core reads the configuration as static data. It is loaded only while
``cfg_ready`` is low and the core is idle. A crossing is in flight from its
first beat E0 until its record is written at E0 + 62, and the testbench
fails a run when the ring shifts while a crossing is in flight.
The readout reads ``ORBIT`` as static data too, so no L1A should be sent
while the ring shifts. A load runs as follows.

1. Stop the first beats and wait until the last accepted crossing has
   reached E0 + 62.
2. Drive ``ring_rst_n`` low for at least one ``ring_clk`` edge, then high.
   ``cfg_ready`` falls two or three core cycles after the ``ring_clk``
   edge that follows the one that samples ``ring_rst_n`` low, and so is low
   before the first shift. Without the reset,
   the first shift would clear the flag only after it had changed the
   configuration.
3. From the ``ring_clk`` edge after the one that first samples
   ``ring_rst_n`` high, hold ``ring_en`` high for exactly RING_LEN edges
   and present the ring vector on ``ring_in``, most significant bit first.
   At 50 MHz this takes 12,108 x 20 ns = 242.16 us.
4. The shift that completes RING_LEN shifts sets the ring-done flag, and
   ``cfg_ready`` rises two or three core cycles later. A further shift
   clears the flag until the count again reaches a whole multiple of
   RING_LEN.

``cfg_ready`` is not a port, so the chip cannot see it. The testbench keeps
first beats and objects 12 core edges clear of the ``ring_clk`` edge after
the one that changes the flag (Minicoy-TTAG Verification, section 4). A
read-back shifts RING_LEN bits again with ``ring_out`` looped to
``ring_in``, which restores the contents and the flag.

6. Test
=======

6.1 Chains
----------

Scan is full and mux-based. Every flop is an ``SDFH`` scan flop, whose only
output is inverted, and no chain mixes clocks, so there is no lockup latch.
The 18 chains are listed below with the lengths that ``make
check-scan-top`` traced in run 45's final netlists, where all of them
shifted with 0 mismatches. A pattern through a chain of odd length comes
out inverted.

===========  ================================  ============  ======  ==========
Chain        Registers                         Clock         Flops   Inverts
===========  ================================  ============  ======  ==========
0            top, core clock domain            ``clk``       7,740   no
1            top, ring domain                  ``ring_clk``  28      no
2 + 2t       tile t, core clock domain         ``clk``       2,412   no
3 + 2t       tile t, ring domain               ``ring_clk``  1,513   yes
===========  ================================  ============  ======  ==========

6.2 Shift and capture
---------------------

While ``scan_en`` is high every flop takes its ``SI`` input, every clock
gate (``ICG`` behind the ``clock_gate`` wrapper, test enable on
``scan_en``) passes its clock, and the six macros are held disabled, so a
shift never writes them. There is no other test pin. The macros are on no
chain and have no bypass, so a capture that reads them sees their contents.

The tester drives ``clk`` and ``ring_clk`` at 100 MHz for shift and for
capture, and lowers ``scan_en`` for capture. The shift mode of both levels
times both clocks at 10 ns with ``scan_en`` free, from the port's 300 ps
budget on ``clk``, so its tree to every ``SE`` pin, clock-gate test enable
and tile pin is checked for setup and hold at SS and FF. The same mode
times capture at the test clock. The shift-mode figures of runs 42 and 45
are listed below.

=============================  =====  ============  ====================================
Figure                         Level  Slack         Source
=============================  =====  ============  ====================================
worst setup at SS              tile   +3,117.5 ps   run 42 sign-off, from ``scan_en``
worst hold at FF               tile   +16.3 ps      run 42 sign-off, from ``scan_en``
worst setup at SS              top    +215.2 ps     run 45 sign-off
worst hold at FF               top    +6.028 ps     run 45 sign-off
``scan_en`` setup at SS        flat   +5,055.5 ps   run 45 flat timing
``scan_en`` hold at FF         flat   +44.2 ps      run 45 flat timing
=============================  =====  ============  ====================================

The top's worst setup path in the shift mode runs from the ``ORBIT``
register ``u_ring_top/orbit[0]`` into the readout and does not start at
``scan_en``. Flat timing ends the worst ``scan_en`` paths at the ``SE``
pins of ``u_tile7/u_ring/tree_config[420]`` (setup) and
``u_readout/u_hold_fifo/g_entry[1].entry_bits[155]`` (hold). In run 45
the top's ``scan_en`` tree reaches ``u_tile7`` through a chain of 50
buffers, of which 43 were inserted by the placement's repair, one is the
input buffer and six are hold buffers. Its falling edge arrives at that
pin 3.7 ns after the port at SS with the 5% late derate. The setup arc of
``scan_en`` in the timing views (section 1.4) includes the delay of this
chain. The equivalence and RTL checks of run 45 compared the netlists with
``scan_en`` = 0 only, and its crossing search took ``scan_en`` as 0, so the
scan paths were not searched.

7. Power
========

7.1 Rails and grid
------------------

The block has two rails, ``VDD`` and ``VSS``. Its grid is listed below, with
VDD and VSS straps alternating (Floorplan, section 5). The tiles' M6 straps,
which are their supply pins, are joined from the top's M7 straps.

=====  ==========  ==========  ============  =====================================
Layer  Direction   Width (um)  Pitch (um)    Use
=====  ==========  ==========  ============  =====================================
M1     horizontal  0.018       0.54          cell rails
M2     horizontal  0.018       0.54          cell rails
M5     vertical    0.12        2.16          core straps, and over the SRAMs
M6     horizontal  0.288       4.32          core straps
M7     vertical    0.544       5.4           over the die, joined to the tiles
M8     horizontal  1.8         5.6           mesh
M9     vertical    1.8         10.0          mesh, a strap of each rail under
                                             every bump column
=====  ==========  ==========  ============  =====================================

7.2 Bumps
---------

The drop analysis assumes bumps on a 50 um grid for each rail, measured from
the die's lower left corner, with VDD at (25 + 50i, 25 + 50j) um and VSS
at (50 + 50i, 50 + 50j) um. Each bump lies on an M9 strap of its rail. On the
die these are 44 VDD points and 33 VSS points, which the sign-off analysis
takes as ideal sources on M9. A chip bump map that differs from this
pattern invalidates the drop figure below.

7.3 Drop and power
------------------

The static IR drop limit is 3% per rail, shared as 1% in the tile's grid
and 2% in the top's, because the drops of the two levels add. The measured
figures are listed below.

=================  =========  ================  =====================================
Figure             Limit      Measured          Run
=================  =========  ================  =====================================
drop, top grid     2%         1.41% (9.9 mV)    run 45, sign-off ``ir`` check, VSS
                              0.77% (5.39 mV)   run 45, sign-off ``ir`` check, VDD
drop, tile grid    1%         0.22% (1.55 mV)   run 42, sign-off ``ir`` check, VSS
                              0.22% (1.52 mV)   run 42, sign-off ``ir`` check, VDD
power, top         none       167.9 mW          run 45, sign-off ``power`` check
power, one tile    none       15.34 mW          run 42, sign-off ``power`` check
=================  =========  ================  =====================================

The power is taken over the workload testbench run's traffic, from
242,267 ns to 243,956 ns (1,689 ns), which leaves out the ring load, during
which the core clock is stopped. The activity comes from a run without cell
delays, so glitch power is left out. Each tile counts with the 15.34 mW of
run 42, and each macro with what its Liberty view and the sign-off
configuration's 2 mW state, so the figure is an estimate.

8. SRAM Model
=============

The six readout macros are the kit's ``fakeram_256x128`` model, behind the
``sram_256x128`` wrapper. The model has a typical timing view only, which is
used at every corner with a 10% derate, and no layout. The GDS holds an
empty cell, LVS and DRC take the macro as its LEF pins, and the drop
analysis counts 2 mW for each macro. Timing, power and IR drop on any path
or grid that touches a macro are therefore estimates. The chip's SRAM must
meet the model's pins and timing, and the paths to it must be timed again
with its own views at every corner.

9. Open Items and Limitations
=============================

The items below are open or limit what the figures of the release run
cover.

==========================================  ==========================================  ============
Item                                        Figure                                      Run
==========================================  ==========================================  ============
Cell count                                  276,524 as placed against the estimate of   release run
                                            about 210,000. The plan sets the planned
                                            size at the measured 276,400
                                            (Minicoy-TTAG Implementation Plan,
                                            section 1.1).
H-tree rule                                 triple width (96 nm) where the plan asks    run 45
                                            double, which the deck forbids where a
                                            wire ends or turns
DRC coverage                                top 224 of 1,120 windows, with 377,956      runs 42, 45
                                            markers in 17 rules that stock blocks
                                            break too not judged, tile 36 of 77
                                            windows and 21,064 markers in 15 rules
LVS                                         metal and vias traced to the cells' pins    run 45
                                            with no device extraction (the kit has no
                                            deck), tiles not checked inside
Antenna                                     not checked, the kit has no antenna rules   run 45
Non-default rule spacing                    trunk and branch nets held to the LEF's     run 45
                                            spacing, not to the rule's double spacing
Equivalence                                 ``scan_en`` = 0 only, and 61 of 25,451      run 45
                                            compare points rest on 20,000 random
                                            cycles
Clock-domain crossings                      those inside ``ttag_tile`` not seen, and    run 45
                                            the scan paths not searched
Macros                                      typical view only and empty layout, so      run 45
                                            estimates (section 8)
Power                                       167.9 mW without glitch power               run 45
Parasitics                                  one extraction for SS and FF                run 45
==========================================  ==========================================  ============
