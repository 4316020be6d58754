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

The design is **not signed off**. The tile (`ttag_tile`) is signed off:
its whole sign-off run ends with SIGNOFF PASS (26 checks passed, 8 not
applicable), last run with `signoff` 1.6d at `b1e52ac`. The top
(`ttag_top`) has a routed database, GDS and a complete sign-off run of
all 34 checks in the func, ring and shift modes (`build/so_top_r2`, the
second back-end run's layout, run at `07ff96c`):

    SIGNOFF FAIL ttag_top (not signed off): 22 passed; failed: drc; open: macros, routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its misses, each in `signoff/pending` with its figure, are setup at SS
(-30.6 ps on 103 endpoints), hold at FF (-3.0 ps on two scan hops), 111
pins over the slew limit at SS, a port skew 0.07 ps over its window on
two trigger-output registers, the tile abstract that the layout was
placed with, 7 LVS shorts, 28 shorts of the power grid with the macros'
obstructions, and 271,087 DRC markers in eight rules, most of them V1
inside the tiles' outlines. Drop (1.38%), power (168.2 mW) and the other
22 checks passed. The top's verdict lines are in
`runs/ttag_top_signoff_run14.txt`.

The grid shorts have a found cause: the grid stage laid the rails on
whole rows before the taps cut the rows at the macros, so M1 and M2 rails,
their via stacks and M5 straps ran over the SRAMs and tiles (top back-end
record, section 4.15). The ECO stage (`flow/top/eco.tcl`, after detailed
route) now lays the grid again over the cut rows, which only removes metal,
and swaps LVT and SLVT twins for setup, slew and hold without moving a
cell or a wire (section 4.14).

The second run's routed database taken through the ECO stage (run 18,
section 4.17, built at `0018161`) was judged by `signoff run --only
lvs,routing,drc,grid,ir,macros,slack,clocks,electrical`
(`build/so_top_eco`): setup at SS -11.9 ps on 4 endpoints (from 103),
hold at FF -3.0 ps on the same two scan hops, one pin over the slew limit
(0.337 ns, from 111), the same port skew, `grid`, `ir` (1.41%) and every
item of `routing` passed (the 28 grid shorts are gone; the check failed
only on its then stale pending row, now removed), and the deck's markers
fell from 271,087 to 2 (M4 spacing 0.4 um below a south tile's top edge).
LVS finds 36 shorts; the five it names are tile pins and top nets joined to
each other, and with the grid out of the tiles they are taken to be those
of the post-tree abstract that this layout was routed with. Verdict lines:
`runs/ttag_top_signoff_run18.txt`.

A third back-end run, placed from the floorplan with the routed tile's
abstract and with scan chains stitched by clock leaf, reached global
route with no overflow at -12.3 ps (3,939 hold buffers after the tree
against 8,197), but its detailed routing stalled at 2,430 violations,
2,426 of them M5 end-of-line keep-outs beside the tile's M5 pins, and was
stopped (section 4.16). The final abstract carries stubs of the tile's own
M5 wires within 0.5 um of its edge; an abstract or a tile route that
keeps them clear of the pins is the next step.

The table below gives the targets of the specification against the
measured figures, with the run and commit behind each. Slack is at SS
(0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty, hold at FF.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 891 ps | tile routed: setup +93.3 ps (SS), hold +16.9 ps (FF), extracted | tile sign-off run, `b1e52ac` |
| | | top routed: setup -30.6 ps (SS, 103 endpoints, TNS -763 ps), hold -3.0 ps (FF, 2 endpoints), open | top sign-off run `build/so_top_r2`, `07ff96c` |
| | | top routed, through the ECO stage (run 18): setup -11.9 ps (SS, 4 endpoints, TNS -32.3 ps), hold -3.0 ps (FF, 2 endpoints), open | `signoff run --only ...` `build/so_top_eco`, `0018161` |
| | | flat through the eight tiles on the routed top (run 14, before the ECO stage; not run on run 18): -31.8 ps setup (SS, 115 endpoints), -3.0 ps hold (FF, 9 endpoints), open | `make flat-timing`, `79e5bd1` |
| Throughput | 28 cycles per crossing | 28 | bench `test=workload`, `b1e52ac` |
| Triplets scored | 220 per crossing | 220 | bench `test=workload`, `b1e52ac` |
| Latency | at most 64 cycles, constant | 62 in every crossing | bench `test=workload`, `b1e52ac` |
| Size | about 210,000 cells as placed | 8 x 28,087 (placed tile) + 51,723 (placed top) = 276,419 (open) | synthesis and placement records, `6d608ee` |
| Die | outline of the placed top | 552.2 x 192.46 um = 106,276 um2 | top floorplan, `6d608ee` |
| Tile shape | 1.6:1, 58% starting | 1.600:1, 58.4% | tile placement, `c1fa27a` |
| SLVT share | at most 35% per partition | tile 14.9% (routed); top 19.4% of 68,245 cells, utilization 69.5% (globally routed); 19.9% after the ECO stage (run 18) | `scripts/vt_share.py`, `c4f70a0`; run 18 `0018161` |
| Clock insertion | at most 590 ps | every tile's registers at most 526.2 ps and the top's at most 544.4 ps at SS, routed and extracted | `make top-latency`, `runs/ttag_top_clock_latency.txt`, `c51b30d` |
| Clock skew | at most 100 ps through the hierarchy | tile 41.6 ps; 96.4 ps over every register of the hierarchy at SS, 83.5 ps at TT, 81.4 ps at FF | same |
| Power | (no limit) | tile 15.34 mW over the workload's crossings; top 168.2 mW over the same window, 153.7 mW of it in the macros (each tile at its own run's figure) | tile sign-off run `b1e52ac`; top `build/so_top_r2`, `07ff96c` |
| Static IR drop | tile 1%, top 2% | tile 0.22%; top 1.38% (9.7 mV) with the bumps as sources, `ir` passed | tile sign-off run; top `build/so_top_r2`, `07ff96c` |
| Routing | no overflow, no DRC | tile DRC and LVS clean; top run 14: detailed route 0 router violations, sign-off 271,087 DRC markers in eight rules, 7 LVS shorts, 28 grid shorts with the macros; run 18 (grid laid again): routing check passed, 2 DRC markers, 36 LVS shorts (open) | top `build/so_top_r2`, `07ff96c`; `build/so_top_eco`, `0018161` |
| Coverage | 90% lines and branches | 100% and 100% | tile sign-off run, `b1e52ac` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/ttag_tile.toml --record`, `b1e52ac` |
| Scan shift | every chain | tile: 2,412 and 1,513 flops; top: 18 chains (7,740, 28, then 2,412 and 1,513 per tile), 0 mismatches on the final netlists | `check-scan-tile`, `check-scan-top`, `c51b30d` |
| Four-state reset | no unknown control output | RTL and placed tile: none unknown | `scripts/reset_xcheck.py`, `02a043e` |
| Mutants | 85% of 30, 14 of 20 in control | 26 of 30, 18 of 20 (top draw) | top sign-off run, `c51b30d` |

The tile's power is taken over the workload run's crossings and readout
(`FIGURE traffic_start_ns` to `traffic_end_ns`), since the whole run is
mostly the ring load with the core clock stopped. Over the whole run the
tile read 0.58 mW.

The hand-off views of both levels (`make handoff`) are listed with their
sizes and SHA-256 sums in `runs/ttag_handoff_manifest.txt`. The top's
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
block abstract's pin post-processing (`scripts/abstract_pins.py`), runs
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

The project's own checks are described in `doc/checks.rst`. The sign-off
command judges everything else, and no project script repeats its checks.

`build/` is a scratch folder (a link to a cache folder is fine). Nothing
under it is committed.
