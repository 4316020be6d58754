# Minicoy-TTAG

Minicoy-TTAG is the top-quark triplet tagger of a Level-1 trigger
processor, hardened in ASAP7 at 1.122 GHz (891 ps). Every 25 ns bunch
crossing it scores all 220 triplets of up to 12 jets with a boosted-tree
ensemble, sends the best pair of disjoint triplets as one 64-bit trigger
object 62 cycles after the crossing's first beat, and keeps each crossing
for readout in six SRAM macros. It is one tile (`ttag_tile`) hardened once
and placed eight times, and a top (`ttag_top`) with the aligner, crossbar,
merge, selector, readout and register ring.

<img src="runs/ttag_top_route.png" width="600" alt="Routed top: eight tiles, six SRAMs and the clock trunk and H-tree on M6 (red) and M7 (orange), run 41">

## Targets and Results

The table gives the specification's targets against the measured figures,
with the run and commit behind each. Slack is at SS (0.63 V, 100 C) with
5% derates and 27 ps of setup uncertainty, and hold at FF. Run 41 is the
eleventh build of both levels (runs 38 to 41), made in the phases of
`make signoff` on one build folder at the flow of `3d459af`, with its
sign-off runs in `build/so_tile` and `build/so_top` (record: Both Levels,
Eleventh Run). It is not the release run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, tile | 891 ps | setup +103.4 ps, hold +16.3 ps, routed and extracted | run 38, `3d459af` |
| Clock, top | 891 ps | setup +5.619 ps, hold +8.853 ps, every endpoint in func, ring and shift | run 41, `3d459af` |
| `scan_en` at the 100 MHz test clock | 10 ns | setup +5,036.4 ps at SS, hold +37.8 ps at FF, flat through the tiles | run 41, `make flat-timing`, `72992bc` |
| Flat timing through the eight tiles | 891 ps | setup +5.6 ps, hold +8.9 ps in every mode | run 41, `make flat-timing`, `3d459af` |
| Throughput, RTL | 28 cycles per crossing | 28 (`cycles_per_crossing`) | bench `test=workload`, `b1e52ac` |
| Triplets scored, RTL | 220 per crossing | 220 (`triplets_per_crossing`) | bench `test=workload`, `b1e52ac` |
| Latency, RTL | at most 64 cycles, constant | 62 in every crossing (`latency_cycles` 62, `max_latency_cycles` 62) | bench `test=workload`, `b1e52ac` |
| Latency, netlist | at most 64 cycles, constant | 62 in every crossing (`latency_cycles` 62, `max_latency_cycles` 62, `cycles_per_crossing` 28, `triplets_per_crossing` 220) | run 41, sign-off `gatesim` workload runs on the final top netlist |
| Size | about 210,000 cells as placed; planned 276,400 | 276,524 as placed (8 x 28,087 + 51,828) | run 41's placement, `3d459af` |
| Die | tile 6,860 um2, top 106,280 um2 | tile 6,858.9 um2; top 552.2 x 192.46 um (106,276 um2); `goals` passed | runs 38 and 41 |
| Tile shape | 1.6:1, 58% starting | 1.600:1, 58.4% | tile placement, `c1fa27a` |
| SLVT share | at most 35% per partition | tile 14.9% of 32,658 cells; top 22.7% of 59,339 cells | `scripts/vt_share.py`, runs 38 and 41 |
| Clock insertion | at most 590 ps | tiles' registers at most 556.9 ps, top's at most 554.0 ps | run 41, `make top-latency` |
| Clock skew | at most 100 ps through the hierarchy | 64.1 ps at SS, 53.6 ps at TT, 58.6 ps at FF | run 41, `make top-latency` |
| Static IR drop | tile 1%, top 2% | tile 0.22% (1.55 mV); top 1.42% (9.9 mV) | runs 38 and 41 |
| Power | none | top 168.0 mW; tile 15.34 mW | runs 41 and 38 |
| Routing | no overflow, no DRC | no overflow, 0 router violations, `drc`, `lvs` and `routing` passed at both levels | runs 38 and 41 |
| Coverage | 90% lines and branches | 100% and 100% | tile sign-off run, `b1e52ac` |
| Mutants | 85% of 30, 14 of 20 in control | 26 of 30, 18 of 20 | top sign-off run, `c51b30d` |
| Scan shift | every chain | tile 2 chains (2,412 and 1,513 flops); top 18 chains (7,740 and 28 of its own, then each tile's), 0 mismatches | `check-scan-top`, run 41 |
| Four-state reset | no unknown control output | none unknown on RTL and the routed tile netlist | `scripts/reset_xcheck.py`, run 38 |
| Sign-off | SIGNOFF PASS | tile 27 passed; top 29 passed | runs 38 and 41 |

The plan estimated about 210,000 placed cells. At eight trees, the
lowest accepted count, the planned size is the measured one: 28,100 cells
per tile and 51,700 for the top, 276,400 as placed (run 41 places 28,087
and 51,828, 276,524 in all). The estimate counted neither the inverter
behind every scan flop (the kit's scan flop has only an inverted output)
nor the registers that the 891 ps period needs in the merge tree and the
readout. No logic was added or removed to move the count (`doc/plan.rst`,
section 1.1).

Power is taken over the workload run's crossings and readout, and each
tile counts at its own run's figure. The `drc` check runs the deck on 224
of the die's 1,120 windows, and the 380,224 markers in rules that stock
blocks break too are not judged by the command. The run records are in
`runs/README.rst`, and the sign-off history in `runs/status_history.rst`.

## Release Run

The release run is one `make signoff` from a clean checkout into an
empty build folder. It has not been made. Run 41 made every part of it on
one build folder and passed at both levels, with every project check
passing and every bad input failing, in 24 min for the tile, 144 min for
the tile's sign-off beside the top's back end, 40 min for the top's
sign-off beside flat timing and the checks, and 10 min for the bad inputs
and the hand-off. Its figures are those above.

## Status

Closed:

- Both levels read SIGNOFF PASS on run 41, `goals` (the die outlines)
  included, and every project check passed on the routed databases.
- `scan_en` is timed in the shift mode at the 100 MHz test clock at both
  levels, and the tile's views carry its arcs to the top.
- Stages are reused by content, and a new clone over run 41's build
  folder lists no flow stage (`runs/stage_reuse_run41.txt`).
- The RTL is frozen at `0f07cb0`.

Open:

- The design counts as signed off only when one `make signoff` from a
  clean checkout gives SIGNOFF PASS at both levels and the project's
  checks pass. That run has not been made.
- The top's global route keeps half of M2 since run 41 (Both Levels,
  Eleventh Run, section 5), which cut the router's first-iteration
  violations from 42,403 to 32,827 in a trial. The whole route with it
  is not measured, so the release run's top layout and figures can
  differ from run 41's.
- The trunk and H-tree carry triple width where the plan asks for double,
  which the deck forbids where a wire ends or turns.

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
project's checks. The bad inputs of every check and the hand-off follow.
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
`python3 -m pytest -q model/test_model.py scripts/test_abstract_pins.py scripts/test_htree_segments.py`,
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `SIGNOFF_ARGS=--record` | makes both sign-off runs write `runs/signoff.csv` |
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
