# ===========================================================================
# ttag_top.toml : top-level sign-off configuration
# ===========================================================================

include  = "signoff/ttag_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/results/asap7/ttag_top/base/1_synth.v"
odb   = "build/ttag_top/6_final.odb"
gds   = "build/ttag_top/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name   = "ttag_tile"
lef    = "build/ttag_tile/views/ttag_tile.lef"
gds    = "build/ttag_tile/6_final.gds"
lib    = { slow = "build/ttag_tile/views/ttag_tile_slow.lib", typical = "build/ttag_tile/views/ttag_tile_typical.lib", fast = "build/ttag_tile/views/ttag_tile_fast.lib" }
report = "build/so_tile/report.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ttag_top.func.sdc"]

[[mode]]
name = "ring"
sdc  = ["constraints/ttag_top.ring.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttag_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the project's own
# ---------------------------------------------------------------------------

# The reset's budget equals the jet input's
[[timing.port]]
name     = "rst_n"
modes    = ["func", "ring"]
input_ns = [0.0, 0.400]

# Scan ports have a budget at every period, and the tile chains' ports are
# timed in the functional modes through the tiles' views
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "ring"]
input_ns   = [0.0, 0.300]
output_ns  = [0.0, 0.300]

# In shift mode every port keeps at least the scan budget of 300 ps
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 0.300]
output_ns  = [0.0, 0.300]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops and its two chains are built by the placement flow, and the RTL ties their scan_out bits low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["trig_out_data[0]", "trig_out_data[1]"]
reason = "bits 1:0 of the trigger object are zero by the specification (Trigger object, section 7.2)"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.ring_done"]
reason = "the ring-done flag enters the core clock domain through the two-flop synchronizer u_cfg_sync"

[[crossing]]
scheme = "static"
from   = ["u_ring_top.orbit"]
reason = "ORBIT is loaded only while cfg_ready is low and the core is idle, and the readout reads it as static data; the testbench asserts that no ring shift happens while a crossing is in flight"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload's window starts after the ring load, during which the core
# clock is stopped, and ends when the readout has drained.
#
# Bump centres on a 50 um grid for each rail, VDD at (25 + 50i, 25 + 50j)
# and VSS at (50 + 50i, 50 + 50j) from the die's lower left corner. Each
# point lies on an M9 strap of its rail.
[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"
sources.VDD = [
  ["M9",  25.0,  25.0], ["M9",  75.0,  25.0], ["M9", 125.0,  25.0], ["M9", 175.0,  25.0], ["M9", 225.0,  25.0],
  ["M9", 275.0,  25.0], ["M9", 325.0,  25.0], ["M9", 375.0,  25.0], ["M9", 425.0,  25.0], ["M9", 475.0,  25.0],
  ["M9", 525.0,  25.0], ["M9",  25.0,  75.0], ["M9",  75.0,  75.0], ["M9", 125.0,  75.0], ["M9", 175.0,  75.0],
  ["M9", 225.0,  75.0], ["M9", 275.0,  75.0], ["M9", 325.0,  75.0], ["M9", 375.0,  75.0], ["M9", 425.0,  75.0],
  ["M9", 475.0,  75.0], ["M9", 525.0,  75.0], ["M9",  25.0, 125.0], ["M9",  75.0, 125.0], ["M9", 125.0, 125.0],
  ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0],
  ["M9", 425.0, 125.0], ["M9", 475.0, 125.0], ["M9", 525.0, 125.0], ["M9",  25.0, 175.0], ["M9",  75.0, 175.0],
  ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0],
  ["M9", 375.0, 175.0], ["M9", 425.0, 175.0], ["M9", 475.0, 175.0], ["M9", 525.0, 175.0],
]
sources.VSS = [
  ["M9",  50.0,  50.0], ["M9", 100.0,  50.0], ["M9", 150.0,  50.0], ["M9", 200.0,  50.0], ["M9", 250.0,  50.0],
  ["M9", 300.0,  50.0], ["M9", 350.0,  50.0], ["M9", 400.0,  50.0], ["M9", 450.0,  50.0], ["M9", 500.0,  50.0],
  ["M9", 550.0,  50.0], ["M9",  50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0],
  ["M9", 250.0, 100.0], ["M9", 300.0, 100.0], ["M9", 350.0, 100.0], ["M9", 400.0, 100.0], ["M9", 450.0, 100.0],
  ["M9", 500.0, 100.0], ["M9", 550.0, 100.0], ["M9",  50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0],
  ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0], ["M9", 350.0, 150.0], ["M9", 400.0, 150.0],
  ["M9", 450.0, 150.0], ["M9", 500.0, 150.0], ["M9", 550.0, 150.0],
]
