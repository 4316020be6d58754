# ===========================================================================
# ttag_top.ports.sdc : output loads and port budgets
# ===========================================================================

set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# Core clock interfaces
# ---------------------------------------------------------------------------

# Jet input, west edge
set_input_delay  {*}$core -max 400 [get_ports jet_in_*]
set_input_delay  {*}$core -min 0   [get_ports jet_in_*]

# Trigger output, east edge
set_output_delay {*}$core -max 450 [get_ports trig_out_*]
set_output_delay {*}$core -min 0   [get_ports trig_out_*]

# Level-1 accept and readout, north edge
set_input_delay  {*}$core -max 360 [get_ports {l1a_* ro_ready}]
set_input_delay  {*}$core -min 0   [get_ports {l1a_* ro_ready}]
set_output_delay {*}$core -max 360 [get_ports {ro_data* ro_valid ro_last}]
set_output_delay {*}$core -min 0   [get_ports {ro_data* ro_valid ro_last}]

# Core reset, south edge
set_input_delay  {*}$core -max 400 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# ---------------------------------------------------------------------------
# Ring clock interface
# ---------------------------------------------------------------------------

set_input_delay  {*}$ring -max 8000 [get_ports {ring_rst_n ring_en ring_in}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_rst_n ring_en ring_in}]
set_output_delay {*}$ring -max 8000 [get_ports ring_out]
set_output_delay {*}$ring -min 0    [get_ports ring_out]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Even chains run on clk and odd chains on ring_clk. The budgets are the
# project's own and hold at the functional periods too.
set core_chains {}
set ring_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain % 2 == 0} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend ring_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

set_input_delay  {*}$core -max 300 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max 300 [get_ports -quiet $core_chains -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports -quiet $core_chains -filter "direction == input"]
set_output_delay {*}$core -max 300 [get_ports -quiet $core_chains -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports -quiet $core_chains -filter "direction == output"]
set_input_delay  {*}$ring -max 300 [get_ports -quiet $ring_chains -filter "direction == input"]
set_input_delay  {*}$ring -min 0   [get_ports -quiet $ring_chains -filter "direction == input"]
set_output_delay {*}$ring -max 300 [get_ports -quiet $ring_chains -filter "direction == output"]
set_output_delay {*}$ring -min 0   [get_ports -quiet $ring_chains -filter "direction == output"]
