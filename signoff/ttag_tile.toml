# ===========================================================================
# ttag_tile.toml : tile sign-off configuration
# ===========================================================================

include = "signoff/ttag_tile.limits.toml"
design  = "designs/ttag_tile.json"

[files]
synth = "build/ttag_tile/1_synth.v"
odb   = "build/ttag_tile/6_final.odb"
gds   = "build/ttag_tile/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The tile holds no macro. The top's readout macros are simulated in the
# testbench that tests the tile where it stands.
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ttag_tile.func.sdc"]

[[mode]]
name = "ring"
sdc  = ["constraints/ttag_tile.ring.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttag_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tile keeps 40% of each clock's period behind its ports, and the top
# side gets 60%.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are built by the placement flow, and the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_ring.tree_config"]
reason = "The ring segment is the tile's configuration. It is loaded only while cfg_ready is low and the core is idle, and the core reads it as static data. The testbench asserts that no ring shift happens while a crossing is in flight."

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload's window starts after the ring load, during which the core
# clock is stopped, and ends when the readout has drained
[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"
