# Minicoy-TTAG

Minicoy-TTAG is the top-quark triplet tagger of a Level-1 trigger
processor, hardened in ASAP7 at 1.122 GHz (891 ps). Every 25 ns bunch
crossing it scores all 220 triplets of up to 12 jets with a boosted-tree
ensemble, sends the best pair of disjoint triplets as one 64-bit trigger
object 62 cycles after the crossing's first beat, and keeps each crossing
for readout in six SRAM macros. It is one tile (`ttag_tile`) hardened once
and placed eight times, and a top (`ttag_top`) with the aligner, crossbar,
merge, selector, readout and register ring.

<img src="runs/ttag_top_route.png" width="600" alt="Routed top: eight tiles, six SRAMs and the clock trunk and H-tree on M6 (red) and M7 (orange), run 65">

## Targets and Results

The table gives the specification's targets against the figures of release
1.0.3 (runs 62 to 65): one uninterrupted `make signoff
SIGNOFF_ARGS=--release` from a clean clone of `e505949` into an empty
build folder, in which run 62 is the tile and runs 63 to 65 the top
(record: Top Clock Spread Rebalanced, Release 1.0.3). Slack is at SS
(0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty, and hold
at FF.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, tile | 891 ps | setup +103.4 ps, hold +16.3 ps, routed and extracted | run 62, `e505949` |
| Clock, top | 891 ps | setup +5.491 ps, hold +6.641 ps, every endpoint in func, ring and shift | run 65, `e505949` |
| `scan_en` at the 100 MHz test clock | 10 ns | setup +5,186.3 ps at SS, hold +51.1 ps at FF, flat through the tiles | run 65, `make flat-timing` |
| Flat timing through the eight tiles | 891 ps | setup +5.5 ps at SS, hold +6.6 ps at FF in every mode | run 65, `make flat-timing` |
| Throughput, RTL | 28 cycles per crossing | 28 (`cycles_per_crossing`) | run 65's sign-off `bench`, `test=workload` |
| Triplets scored, RTL | 220 per crossing | 220 (`triplets_per_crossing`) | run 65's sign-off `bench`, `test=workload` |
| Latency, RTL | at most 64 cycles, constant | 62 in every crossing (`latency_cycles` 62, `max_latency_cycles` 62) | run 65's sign-off `bench`, `test=workload` |
| Latency, netlist | at most 64 cycles, constant | 62 in every crossing, with 28 cycles per crossing and 220 triplets, in all four workload runs | run 65's sign-off `gatesim` on the final top netlist |
| Size | about 210,000 cells as placed; planned 276,400 | top 61,316 cells routed; tile 32,658 routed | run 65, `make check-units` |
| Die | tile 6,860 um2, top 106,280 um2 | tile 6,858.9 um2; top 552.2 x 192.46 um (106,276 um2); `goals` passed | runs 62 and 65 |
| Tile shape | 1.6:1, 58% starting | 1.600:1, 58.4% | run 65's floorplan check |
| SLVT share | at most 35% per partition | tile 14.9% of 32,658 cells; top 22.7% of 61,316 cells | `scripts/vt_share.py`, runs 62 and 65 |
| Clock insertion | at most 590 ps | tiles' registers at most 564.0 ps, top's at most 567.1 ps | run 65, `make top-latency` |
| Clock skew | at most 100 ps through the hierarchy | 57.1 ps at SS (top registers and macros 510.1 to 567.1 ps, tiles' 515.8 to 564.0 ps); 53.1 ps at TT, 55.5 ps at FF | run 65, `make top-latency` |
| Static IR drop | tile 1%, top 2% | tile 0.22% (1.55 mV); top 1.42% (9.94 mV) | runs 62 and 65 |
| Power | none | top 168.2 mW; tile 15.34 mW | runs 65 and 62 |
| Routing | no overflow, no DRC | no overflow, 0 router violations, `drc`, `lvs` and `routing` passed at both levels | runs 62 and 65 |
| Coverage | 90% lines and branches | tile 100% and 100%; top 100% (605 of 605 lines) and 100% (196 of 196 branches) | runs 62 and 65, sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30, 17 of 20; top 26 of 30, 18 of 20 | runs 62 and 65, sign-off `mutants` |
| Scan shift | every chain | tile 2 chains (2,412 and 1,513 flops); top 18 chains (7,758 and 28 of its own, then each tile's), 0 mismatches | `check-scan-top`, run 65 |
| Four-state reset | no unknown control output | none unknown on RTL and the routed tile netlist | `scripts/reset_xcheck.py`, run 65 |
| Sign-off command | SIGNOFF PASS | tile 28 passed; top 30 passed, `record` passing at both levels against run 59's figures | runs 62 and 65, `--release` |
| Signed off | SIGNOFF PASS and every project check | yes: both levels with `--release`, every project check passed and every bad input failed, in one uninterrupted `make signoff` | release 1.0.3, `e505949` |

The plan estimated about 210,000 placed cells. At eight trees, the
lowest accepted count, the planned size is the measured one: 28,100 cells
per tile and 51,700 for the top, 276,400 as placed. The estimate counted
neither the inverter behind every scan flop (the kit's scan flop has only
an inverted output) nor the registers that the 891 ps period needs in the
merge tree and the readout. No logic was added or removed to move the
count (`doc/plan.rst`, section 1.1). The readout's flag clearing since then
added about 1,000 cells to the top's synthesis (50,118 against 49,073) and
3,380 to the routed top (61,316 in release 1.0.3 against 57,936 in
release 1.0.2).

Power is taken over the workload run's crossings and readout, and each
tile counts at its own run's figure. The `drc` check runs the deck on 224
of the top's 1,120 windows, and the 377,791 markers in rules that stock
blocks break too are not judged by the command. The run records are in
`runs/README.rst`, and the sign-off history in `runs/status_history.rst`.

## Release 1.0.3

Release 1.0.3 is commit `e505949`. It carries the readout mend below and a
top whose clock tree is rebalanced so that the spread through the
hierarchy meets its target. One `make signoff SIGNOFF_ARGS=--release` ran
from a clean clone of it into an empty build folder, with no other run
on the machine, and ended with exit status 0 after 3 h 39 min, with no
process above 28.2 GB (`runs/make_signoff_run65.txt`, runs 62 to 65). It
read:

    SIGNOFF PASS ttag_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`record` passed at both levels against run 59's figures in
`runs/signoff.csv`. Every project check passed, among them `make
top-latency` with a spread of 57.1 ps at SS. Every bad input failed, the
hand-off was written, and its LEF and SDC checks passed (`8 levels and
modes agree`) and rejected their bad inputs. The database sums, hand-off
manifest, SDC check, latency and boundary reports in `runs/` are this
run's.

The change since runs 56 to 59 is in the top's tree stage alone (commit
`34677a6`). The tree's delay chains were sized at 16 ps a buffer, where
each buffer adds 19.6 ps, so every chain overshot its gap by a fifth and
the longest put six valid flags 20 ps after the tiles' latest register.
The step is now the measured 19.5 ps, and the readout macros' clock pins,
which arrived 12 to 26 ps before every top register, get the same delay
buffers up to 15 ps before the leaves' target (`ram_clock_lead`). The
top's figures are +5.491 ps of setup slack at SS and +6.641 ps of hold
slack at FF (flat +5.5 and +6.6 ps), 168.2 mW, 8,413 um2 of standard
cells and 61,316 routed cells. Its detailed route reached 0 violations in
the 9th iteration after 4,961 s, and the ECO took 38 flavour swaps. The
tile equals release 1.0.2's, byte for byte, and the top's tree stage and
global route equal the two builds made before the release run (runs 60
and 61).

The release closes the clock spread item and release 1.0.2's open item
of one uninterrupted release run. The items of release 1.0 further below
stay open.

## Readout Mend (Runs 56 to 59)

Commit `7142cb6` mends the readout at two faults. A request that reached
back across the wrap of the 24-bit position count was refused for up to
511 positions after every wrap, and a request for a skipped position could
return a record written 2^24 positions earlier, as data and with no flag.
The availability test no longer holds the clause a <= v, and each record
write clears the written flags of the positions that its step passes over,
so a skipped position is now always unavailable (specification, sections
9.3 and 9.4; interface, section 4). The `wrap` run plays both inputs and
fails on the RTL before the mend (`runs/ttag_top_bench_before_mend.txt`).

The top was laid out again in one `make signoff SIGNOFF_ARGS=--record`
from a clean clone (`runs/make_signoff_run59.txt`). The tile is built as
before. The top reached 0 router violations in the 5th iteration after
4,452 s, took 16 ECO swaps and read +5.022 ps setup and +3.344 ps
hold, 168.3 mW and 8,415 um2 of standard cells, which `runs/signoff.csv`
now holds. Its verdicts were:

    SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

`make top-latency` then failed: the clock spread through the hierarchy is
106.0 ps at SS against the 100 ps target, because the top's registers
arrive from 473.1 to 579.1 ps and the tiles' up to 572.5 ps. `make
signoff` stopped there after 3 h 17 min. The remaining steps (the other
project checks, the bad inputs, the hand-off, its checks and the database
sums) were made by hand on the same build and passed, every bad input
failing. That layout was therefore not signed off. It needed no ECO script
or metal change of its own, so none is kept for an earlier commit.

The items below were open after runs 56 to 59; release 1.0.3 closes them.

| Item | Figure | Reason |
|---|---|---|
| Clock spread | 106.0 ps at SS against 100 ps | the six readout macros' clock pins arrived first (473.1 ps) and six valid flags of the merge and output last (579.1 ps); closed in release 1.0.3 at 57.1 ps |
| Top hold margin | +3.344 ps at FF (+3.3 ps flat) | passed; +6.641 ps (+6.6 ps flat) in release 1.0.3 |
| Release run | none with `--release` on this RTL | the figures moved with the mend and had to be recorded first; made for release 1.0.3 |

## Release 1.0.2

Release 1.0.2 is commit `19d90d3`. It is release 1.0.1 with a top that
rebuilds the same. One `make signoff SIGNOFF_ARGS=--release` from a clean
clone of it, into an empty build folder, built both levels (runs 52 to
55) and read `SIGNOFF PASS ttag_tile: 28 passed`. It then stopped after
3 h 00 min, because a second sign-off run of the top, started beside it to
record the new figures, left too little memory, and the kernel ended the
release run's sign-off process. The remaining steps of the `signoff`
recipe were made by hand in the same clone and build folder, rebuilding
nothing (runs/top_run_fourteenth.rst, section 4). The top's sign-off run read:

    SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing through the eight tiles read +4.7 ps of setup slack at SS and
+5.4 ps of hold slack at FF, and every project check passed again.
The bad inputs all failed as they must. The hand-off was written, the
LEF check passed on both levels' abstracts and rejected its three broken
copies, and the hand-off SDC check read `PASS handoff_sdc_check: 8 levels
and modes agree` and failed on its two bad inputs. The steps made by hand
ended with exit status 0, and `runs/ttag_databases.txt`,
`runs/ttag_handoff_manifest.txt`, `runs/ttag_handoff_sdc_check.txt` and
the latency and boundary reports are theirs.

`record` compared the release with release 1.0's figures in
`runs/signoff.csv`. The separate run with `--record` read `SIGNOFF PASS
ttag_top: 29 passed` on the same databases and wrote the top's new
figures into `runs/signoff.csv` (`runs/ttag_top_record_run55.txt`). The
command refuses `--record` in a release run.

The only change since release 1.0.1 is in the flow. The placer's
mirroring pass took nets of equal length in the order of their addresses
in memory, so it could flip other cells from one build to the next, and it
did so at the end of the top's tree stage in releases 1.0 and 1.0.1.
`flow/common/mirror.tcl` makes the same moves by the same rule in a fixed
order, at the legal placement and the tree stage of both levels (Top
Mirroring Order, Release 1.0.2). Four builds of the top's tree stage with
it, one of them in this run, wrote the same database. The tile and the
top's legal placement are the same as in releases 1.0 and 1.0.1, byte for
byte, and the top differs from the end of its tree stage on. Its sign-off
figures are +6.640 ps of setup slack at SS and +5.425 ps of hold slack at
FF, 167.9 mW and 8,073 um2 of standard cells, and its detailed route
reached 0 violations in the 9th iteration after 5,209 s.

Release 1.0.1's open item on the top's rebuild is closed. The items of
release 1.0 below stay open, and so does the one below.

| Item | Figure | Reason |
|---|---|---|
| One uninterrupted release run | `make signoff` stopped at the top's sign-off after 3 h 00 min; its last steps were made by hand on the same build | a record run started beside it exhausted the memory; closed in release 1.0.3, whose run had nothing beside it |

## Release 1.0.1

Release 1.0.1 is commit `2adaa5d`. One `make signoff SIGNOFF_ARGS=--release`
from a clean clone of it, into an empty build folder, ended with exit
status 0 after 3 h 04 min, with no process above 27.0 GB
(`runs/make_signoff_run51.txt`, runs 48 to 51). It read:

    SIGNOFF PASS ttag_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`record` passed at both levels against `runs/signoff.csv`, every project
check passed, every bad input failed, and the hand-off's LEF and SDC
checks passed. Since release 1.0 it changes no RTL, limit or layout
setting. The hand-off SDC files read on their own, with each budget's
reference register recorded (`doc/integration.rst`, section 1.7). The
top's LEF blocks M9 outside the supply straps (section 1.3). The
`far_ahead` case brings the top's coverage to 100%, the run records name
no folder outside the repository, and `make signoff` writes the SHA-256 of
every stage database (`runs/ttag_databases.txt`).

The tile equals release 1.0's, byte for byte. The top does not: the
detailed placement at the end of its tree stage mirrored one instance fewer
(Top Rebuild Repeatability, Release 1.0.1), and from there it routed to
57,921 cells with +6.582 ps setup at SS and +6.356 ps hold at FF (flat
timing +4.7 and +6.4 ps), a latency of at most 557.4 ps and a spread of
77.4 ps at SS. The targets table above gives release 1.0's figures, which
the release 1.0.1 run holds within the `record` tolerance. Release 1.0's
databases are summed in `runs/ttag_release_1.0_databases.txt`.

The items below stay open in release 1.0.1, besides those of release 1.0
that follow.

| Item | Figure | Reason |
|---|---|---|
| Top rebuild | the tree stage's detailed placement mirrored 25,824 instances against 25,825 in two builds of the same inputs | the placer's mirroring pass does not repeat; closed in release 1.0.2 |

## Release 1.0

Release 1.0 is commit `1c613b6`. One `make signoff SIGNOFF_ARGS=--record`
from a clean clone of it, into an empty build folder, ended with exit
status 0 after 3 h 07 min on the 15-core machine, with no process above
27.6 GB (`runs/make_signoff_run45.txt`). It read:

    SIGNOFF PASS ttag_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

`goals` (the die outlines) passed at both levels, every project check
passed on the final databases (reset, scan shift of both levels, SLVT
share, tile and top floorplan, unit table, clock latency, flat timing at
SS and FF), and every bad input failed. `make handoff` in the same run
wrote the views of both levels (`runs/ttag_handoff_manifest.txt`), and
`runs/signoff.csv` holds the figures that it recorded. The commits after
`1c613b6` change no RTL, constraint, flow or sign-off file. They add
records, documents and `scripts/run_record.py`, and one testbench case
(`carry`, in the `sparse` run) that catches one of the tile's surviving
mutants. The release run's `bench`, `coverage` and `mutants` figures are
those of the testbench at `1c613b6`. A later case (`far_ahead`, in the
`orbit` run) sends IDs more than `ORBIT` above the newest record's, which
the position rule reduces by `ORBIT`, and brings the top's coverage to 100%
of lines and branches (`doc/verification.rst`, section 7).

The items below stay open in this release.

| Item | Figure | Reason |
|---|---|---|
| Cell count | 276,524 as placed against about 210,000 | scan inverters and the registers of the 891 ps period; the planned size is set to the measured one |
| H-tree wire rule | triple width (96 nm) on M6 and M7 | the plan asks double width, which the deck forbids where a wire ends or turns |
| Top hold margin | +6.028 ps at FF (+6.0 ps flat) | passes; 2.8 ps less than run 41's layout after the global route changed |
| DRC coverage | top 224 of 1,120 windows, tile 36 of 77; 377,956 and 21,064 markers in stock-broken rules not judged | the sign-off command's sampling and its stock-rule list |
| LVS | metal and vias traced to the cells' pins, no devices | the kit has no LVS deck |
| Antenna | not checked | the kit has no antenna rules |
| SRAM model | typical view at every corner, empty layout | timing, power and IR drop that touch a macro are estimates |
| Equivalence | `scan_en` = 0 only; 61 of 25,451 top compare points rest on 20,000 random cycles | the sign-off command's method at this size |
| Mutant survivors | top 4 of 30 and 2 of 20 in control; tile 3 of 20 in control, and 1 of 30 before the `carry` case | no behaviour that the specification defines tells them apart, by analysis and simulation but not by proof (`doc/verification.rst`, section 6) |

## Status

The design is signed off at release 1.0.3 (`e505949`): SIGNOFF PASS at
both levels with `--release`, and every project check passing, in one
uninterrupted `make signoff` from a clean clone (runs 62 to 65).
`signoff/pending` is empty. Releases 1.0 to 1.0.2 were signed off on the
RTL before the readout mend, which has the two readout faults described
above.

Closed:

- `scan_en` is timed in the shift mode at the 100 MHz test clock at both
  levels, and the tile's views carry its arcs to the top.
- Stages are reused by content, and each stage has given equal databases
  in two or more builds of the same inputs at the pinned thread counts,
  except the current top's stages after the global route, built once in
  the release run. The top's tree stage repeats since the mirroring pass
  runs in a fixed order (release 1.0.2); its rebalanced tree stage and
  global route were built twice with equal databases (runs 60 and 61, and
  the release run's 63 and 64).
- The RTL changed after its freeze at `0f07cb0` only for the readout mend
  (`7142cb6`), and the top was laid out again from it.
- The top's coverage is 100% of lines and branches.
- The clock spread through the hierarchy, 57.1 ps at SS (release 1.0.3).
- One uninterrupted release run (release 1.0.3).

Open: the items of release 1.0 above.

## Tools

The project needs the tools installed on the `chip` machine and nothing
fetched at build time:

- `signoff`, the project's sign-off command (only SIGNOFF PASS counts),
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
- Yosys with its built-in `read_slang`,
- Verilator 5 and Icarus Verilog 13,
- KLayout,
- Python 3 with pytest.

`.ci/run` checks that they are present and installs pytest when missing.

## Build and Test

`make signoff` builds both levels from a clean checkout to GDS and signs
them off. It first removes the earlier sign-off and check reports, builds
the tile to its final views, then runs the tile's sign-off beside the
top's back end, and the top's sign-off beside flat timing and the
project's checks. The bad inputs of every check, the hand-off, its two
checks and the sums of the stage databases follow.
The project's checks read the routed, post-ECO databases and netlists of
both levels.

Every stage's thread count is pinned in the `Makefile` (`TILE_THREADS` 8,
`TOP_THREADS` 12, synthesis 8), because the placer, the tree and the
router give another layout at another count, and each stage log prints it
on its first line. A stage is reused by a content signature of its inputs
(`scripts/stage_signature.sh`, signatures in `build/signatures`), never by
file dates, so a new checkout over a kept build folder redoes nothing.
`scan_en` is timed in the shift mode at the 100 MHz test clock at both
levels.

The CI command is `bash .ci/run`. It checks the generated files against
their generators, runs
`python3 -m pytest -q model/test_model.py scripts/test_abstract_pins.py scripts/test_check_lef.py scripts/test_htree_segments.py scripts/test_run_record.py`,
then `make ci-function` (`signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench` on the tile) and `make ci-flow` (the tile through
global placement, `signoff run --early` on both levels and the floorplan
check, which must also reject a bad settings file).

The main targets are listed below.

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout, both sign-off runs, the checks, the bad inputs and the hand-off |
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make tile-final`, `make tile-signoff` | tile to GDS and its final views, then its sign-off run |
| `make top-backend`, `make top-signoff` | top from its floorplan to GDS, then its sign-off run |
| `make early` | `signoff run --early` on both levels |
| `make project-checks` | the project's checks on the routed levels, among them the ones below |
| `make checks`, `make check-scan-top` | four-state reset, the tile's scan shift and SLVT share; the top's scan shift |
| `make top-latency` | per-tile clock latency, spread and boundary hold buffers |
| `make flat-timing` | flat timing through the eight tiles at SS and FF |
| `make check-floorplan-top`, `make check-units` | top floorplan targets on the placed and routed top; cells, flops and SLVT per unit |
| `make signoff-bad` | every check on its bad inputs, which must fail |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, each SDC file readable on its own |
| `make handoff-checks` | the abstract check (`check-lef`) and the SDC check against the repository's mode files (`check-handoff-sdc`), each with its bad inputs |
| `make database-sums` | SHA-256 of both levels' stage databases and views into `runs/ttag_databases.txt` |
| `SIGNOFF_ARGS=--record` | makes both sign-off runs write `runs/signoff.csv` |
| `SIGNOFF_ARGS=--release` | judges both levels at the release bars, with nothing open |
| `TOP_CLOCK_HTREE=0` | the stock clock tree instead of the plan's trunk and H-tree |

The project's own checks are described in `doc/checks.rst`, and the
sign-off command judges everything else. `build/` is a scratch folder,
and nothing under it is committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, latency, readout, ring, resets |
| `doc/interface.rst` | ports, scan chains, ring map, outcomes where requests meet |
| `doc/plan.rst` | hierarchy, clocks, budgets, power and test plan |
| `doc/floorplan.rst` | top floorplan, its derivation, pins and power grid |
| `doc/integration.rst` | placing the top in the chip |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/checks.rst` | the project's own check scripts |
| `runs/README.rst` | run table and run records |
