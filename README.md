# Minicoy-TTAG

Minicoy-TTAG is the top-quark triplet tagger of a Level-1 trigger processor,
hardened in ASAP7 at 1.122 GHz (891 ps). Every 25 ns bunch crossing it takes
up to 12 jets, scores all 220 jet triplets with a boosted-tree ensemble,
selects the best-scoring pair of disjoint triplets and sends one 64-bit
trigger object, 62 cycles after the crossing's first beat. Each crossing's
jets and result stay in a readout buffer of six SRAM macros for 512
positions and are returned on a Level-1 accept. The design is one tile
(`ttag_tile`) hardened once and placed eight times, and a top (`ttag_top`)
with the input aligner, crossbar, merge, selector, readout and register
ring.

![Placed top level](runs/ttag_top_place.png)

## Status

Both levels are **signed off**: each one's whole sign-off run ends with
SIGNOFF PASS. The tile (`ttag_tile`) was first signed off at `b1e52ac`
(26 checks passed, 8 not applicable); built again from synthesis in the
seventh run's session at `-threads 8`, it reproduced its figures (+93.3
ps setup at SS, +16.9 ps hold at FF), and its whole sign-off run with
`--record` on that build (`make tile-signoff THREADS=6
SIGNOFF_ARGS=--record`, `build/so_tile`) reads
`SIGNOFF PASS ttag_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record`,
with the same 18 figures as before in `runs/signoff.csv`.

The top (`ttag_top`) is signed off on its tenth back-end run (runs 35
to 37, top back-end record, section 4.26), which has the plan's clock
trunk and two-level H-tree on M6 and M7 (`flow/top/htree.tcl`, the
default since that run). It was built from the seventh run's placement:
`TOP_CLOCK_HTREE=1 make build/ttag_top/4_cts.odb THREADS=14`, then
`TOP_CLOCK_HTREE=1 make top-backend THREADS=14`, flow at `ec25279`. Its
whole sign-off run in the func, ring and shift modes, with `--record`
(`signoff run signoff/ttag_top.toml -j 10 --record --out
build/so_top_r37`, 52 min), reads (`runs/ttag_top_signoff_run37.txt`):

    SIGNOFF PASS ttag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed: lock, size, placement, design, structure, grid,
crossings, coverage, bench, equiv, macros, parasitics, electrical,
slack (setup +5.010 ps at SS, hold +8.750 ps at FF, every endpoint in
each mode), corners, power (168.1 mW), gatesim, rtl, lvs, exceptions,
constrained, clocks (24 of 24 items, port skew and clock-pin slew
included), sdc, ir (1.42%, 10.0 mV), routing, mutants, drc, levels and
goals. The drc check ran the deck on 224 of the die's 1,120 windows;
380,650 markers in 17 rules that stock blocks break too are not judged
by the command. The routing check notes that nets with a non-default
rule were held to the LEF's spacing, not to the rule's own. The figures
are recorded in `runs/signoff.csv`.

On this layout the clock spread through the hierarchy is 66.5 ps at SS
against 100 ps, every tile's registers arrive at most at 558.9 ps and
the top's at most at 555.7 ps against 590 ps
(`runs/ttag_top_clock_latency.txt`, `make top-latency`), and 5 of the
top's 1,998 hold buffers sit at tile pins. The scan shift through the
top's 18 chains passed (`make check-scan-top`, 0 mismatches). Flat
timing through the eight tiles' netlists and parasitics (`make
flat-timing`, `runs/ttag_top_flat_timing_run37.txt`) passes in every
mode at both corners: +4.8 ps setup at SS and +8.8 ps hold at FF, the
worst path across a tile pin +187.9 ps setup at SS and +15.1 ps hold at
FF. The hand-off views were written again from this layout (`make
handoff`, `runs/ttag_handoff_manifest.txt`). The picture
`runs/ttag_top_route.png` draws the H-tree's routed wires over the cell
outlines (M7 orange, M6 red).

The plan's rule for the trunk is double width and double spacing; the
tree carries triple width (96 nm) and double spacing, because the kit's
deck forbids a width that is an even multiple of the minimum on M6 and M7
where a wire ends or turns (M6.W.3, M7.W.3). The ninth run (runs 33 and
34, section 4.25), at double width, failed sign-off on exactly that
(`runs/ttag_top_signoff_run34.txt`), and on one slew (337.4 ps against
320 ps) that the global-route estimate had put at 260.6 ps; flat timing
also missed one port path by 2.0 ps there. The tenth run therefore also
takes a 30% slew margin and a 15 ps setup margin on the core clock's
port budgets in the global-route repair (`flow/top/global_route.tcl`,
`set_core_port_max_extra` in `flow/top/settings.tcl`, tested by
`scripts/port_extra_probe.tcl`). The eighth run (section 4.23) had
routed the trunk on M4 and M5 and missed the 590 ps limit.

The seventh run (runs 28 to 30, section 4.22), with the stock tree, was
signed off before (`SIGNOFF PASS ttag_top: 29 passed`, +5.467 ps setup
at SS, +1.374 ps hold at FF, `runs/ttag_top_signoff_run30.txt`, flat
timing `runs/ttag_top_flat_timing_run30.txt`); `TOP_CLOCK_HTREE=0`
still builds that tree, with the same margins as then. In the eighth
run's session, `make signoff THREADS=14` ran in one invocation on the
seventh run's build folder (141 min, `runs/make_signoff_run30.txt`),
after `make -t` had marked the top's stages current; it rebuilt no
database and read SIGNOFF PASS at both levels, with every check, flat
timing and bad input as expected once the stale `top-latency-bad` input
was mended (top back-end record, section 4.24).

Not done: `make signoff` has not been run from a clean checkout in one
invocation (more than six hours on this machine: the tenth run's
detailed route alone took 8,317 s), nor on the tenth run's build folder;
the tenth run's sign-off run, checks, flat timing and hand-off were run
one by one. The cell count (276,419 as placed against about 210,000)
stays in `signoff/pending`.

The table below gives the targets of the specification against the
measured figures, with the run and commit behind each. Slack is at SS
(0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty, hold at FF.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 891 ps | tile routed: setup +93.3 ps (SS), hold +16.9 ps (FF), extracted | tile sign-off run, `b1e52ac` |
| | | top routed (run 37, H-tree): setup +5.010 ps (SS), hold +8.750 ps (FF), every endpoint in each mode | top sign-off run `build/so_top_r37`, flow `ec25279` |
| | | flat through the eight tiles on the routed top (run 37): +4.8 ps setup (SS), +8.8 ps hold (FF), in func, ring and shift; worst path across a tile pin +187.9 ps setup at SS, +15.1 ps hold at FF | `make flat-timing`, `runs/ttag_top_flat_timing_run37.txt`, `ec25279` |
| Throughput | 28 cycles per crossing | 28 | bench `test=workload`, `b1e52ac` |
| Triplets scored | 220 per crossing | 220 | bench `test=workload`, `b1e52ac` |
| Latency | at most 64 cycles, constant | 62 in every crossing | bench `test=workload`, `b1e52ac` |
| Size | about 210,000 cells as placed | 8 x 28,087 (placed tile) + 51,723 (placed top) = 276,419 (open); the routed top of run 37 holds 60,300 with its tree and hold buffers | synthesis and placement records, `6d608ee`; `scripts/vt_share.py` on run 37 |
| Die | outline of the placed top | 552.2 x 192.46 um = 106,276 um2 | top floorplan, `6d608ee` |
| Tile shape | 1.6:1, 58% starting | 1.600:1, 58.4% | tile placement, `c1fa27a` |
| SLVT share | at most 35% per partition | tile 14.9% of 32,658 cells (routed); top 22.3% of 60,300 cells, utilization 69.0% (run 37, after the ECO stage) | `scripts/vt_share.py` on both final databases, `ec25279` |
| Clock insertion | at most 590 ps | every tile's registers at most 558.9 ps and the top's at most 555.7 ps at SS, routed and extracted (run 37, H-tree) | `make top-latency`, `runs/ttag_top_clock_latency.txt`, flow `ec25279` |
| Clock skew | at most 100 ps through the hierarchy | tile 41.6 ps; 66.5 ps over every register of the hierarchy at SS, 44.9 ps at TT, 46.7 ps at FF (run 37, passes); sign-off `clocks` passes, port skew and clock-pin slew included | same; top sign-off run `build/so_top_r37` |
| Power | (no limit) | tile 15.34 mW over the workload's crossings; top 168.1 mW over the same window (run 37), each tile at its own run's figure | tile sign-off run; top `build/so_top_r37` |
| Static IR drop | tile 1%, top 2% | tile 0.22%; top 1.42% (10.0 mV) with the bumps as sources, `ir` passed (run 37) | tile sign-off run; top `build/so_top_r37` |
| Routing | no overflow, no DRC | tile DRC and LVS clean; top run 37: no overflow, detailed route 0 router violations, `drc`, `lvs` and `routing` passed (the deck on 224 of 1,120 windows; 380,650 markers in 17 rules that stock blocks break too are not judged by the command) | top `build/so_top_r37`, flow `ec25279` |
| Coverage | 90% lines and branches | 100% and 100% | tile sign-off run, `b1e52ac` |
| Sign-off | SIGNOFF PASS | tile: SIGNOFF PASS; top: SIGNOFF PASS (run 37, H-tree; run 30, stock tree, before it) | `signoff run signoff/ttag_tile.toml --record` (`b1e52ac`, again in the seventh run's session); `signoff run signoff/ttag_top.toml --record`, `build/so_top_r37` |
| Scan shift | every chain | tile: 2,412 and 1,513 flops; top: 18 chains (7,740, 28, then 2,412 and 1,513 per tile), 0 mismatches on the final netlists (run 37) | `check-scan-tile`; `check-scan-top`, `ec25279` |
| Four-state reset | no unknown control output | RTL and placed tile: none unknown | `scripts/reset_xcheck.py`, `02a043e` |
| Mutants | 85% of 30, 14 of 20 in control | 26 of 30, 18 of 20 (top draw) | top sign-off run, `c51b30d` |

The tile's power is taken over the workload run's crossings and readout
(`FIGURE traffic_start_ns` to `traffic_end_ns`), since the whole run is
mostly the ring load with the core clock stopped. Over the whole run the
tile read 0.58 mW.

The hand-off views of both levels (`make handoff`, run 37) are listed with
their sizes and SHA-256 sums in `runs/ttag_handoff_manifest.txt`. The top's
netlist leaves out taps, fill and decap. The tile's netlist still holds
them, because the tile was finished before that change.

## RTL Freeze

The RTL is frozen at `0f07cb0`, the last commit that changed `rtl/`. After
the freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The layout of the top was placed from
a synthesis of `6d608ee`, whose RTL differs from the freeze only by
internal assertions, and the top's synthesis netlist was written again
from the frozen RTL (top back-end record, section 4.7).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, formats, latency, readout, ring, resets |
| `doc/interface.rst` | ports, scan chains, ring map, outcomes where requests meet |
| `doc/plan.rst` | hierarchy, clocks, budgets, power and test plan |
| `doc/floorplan.rst` | top floorplan, its derivation, pins and power grid |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/checks.rst` | the project's own check scripts |
| `runs/README.rst` | run table and run records |

## Tools

The project needs the tools installed on the `chip` machine and nothing
fetched at build time: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.
`.ci/run` checks that they are present and installs `pytest` when missing.

## Build and test

The test command is `bash .ci/run`. It checks the generated files against
their generators, runs the reference model's tests and those of the
block abstract's pin post-processing (`scripts/abstract_pins.py`) and of
the H-tree trunk's lift to M6 and M7 (`scripts/htree_segments.py`), runs
`signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the tile, takes the tile through global
placement, runs `signoff run --early` on both levels and the floorplan
check (which must also reject a bad settings file).

| Target | What it builds |
|---|---|
| `make synth-tile`, `make synth-top` | ORFS synthesis of each level |
| `make tile` | tile through placement, and its views for the top |
| `make top-STAGE` | top stage `flow/top/STAGE.tcl` |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | floorplan and scan targets of the placed tile |
| `make tile-final`, `make tile-signoff` | tile from placement to GDS and its final views, then its sign-off run |
| `make top-backend`, `make top-signoff` | top from its floorplan through detailed route, the ECO stage (grid laid again, LVT and SLVT swaps) and finish to GDS, then its sign-off run |
| `make top-latency` | per-tile clock latency and boundary hold buffers of the routed top |
| `make checks`, `make checks-bad` | four-state reset, tile scan shift and SLVT checks, and their bad inputs |
| `make check-scan-top`, `make check-scan-top-bad` | scan shift through the top's 18 chains, and its bad inputs |
| `make flat-timing`, `make flat-timing-bad` | flat timing through the eight tiles at SS and FF, and its bad input |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, the project's checks and the hand-off |
| `SIGNOFF_ARGS=--record` | passed on to both sign-off targets, so that they write `runs/signoff.csv` |
| `TOP_CLOCK_HTREE=0` | the stock tree of the seventh run in the top's tree stage instead of the plan's trunk and H-tree, which is the default (lifted to M6 and M7 at global route, checked at finish; see Status) |

The project's own checks are described in `doc/checks.rst`. The sign-off
command judges everything else, and no project script repeats its checks.

`build/` is a scratch folder (a link to a cache folder is fine). Nothing
under it is committed.
