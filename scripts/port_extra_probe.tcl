# ===========================================================================
# port_extra_probe.tcl : test of set_core_port_max_extra (flow/top/settings.tcl)
# ===========================================================================

# Reads a routed or globally routed top (PROBE_DB, by default the build
# folder's global-route database) and prints the worst setup slack at SS
# from ro_ready and to ro_valid with the budgets as written, with 15 ps
# extra, and set back. A correct proc moves both by exactly -15 ps and back.
# Without the budgets' reference the proc must refuse.
#   openroad -exit -no_init -threads 1 scripts/port_extra_probe.tcl
source flow/top/settings.tcl
set probe_db $build_dir/5_1_groute.odb
if {[info exists ::env(PROBE_DB)]} { set probe_db $::env(PROBE_DB) }
read_top_corners $backend_corners
read_db $probe_db
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
proc port_slack {} {
  set path [lindex [find_timing_paths -from [get_ports ro_ready] -path_delay max -corner slow] 0]
  set out [format %.3f [expr {[get_property $path slack] * 1.0}]]
  set path [lindex [find_timing_paths -to [get_ports ro_valid] -path_delay max -corner slow] 0]
  return "$out [format %.3f [expr {[get_property $path slack] * 1.0}]]"
}
puts "RESULT budgets as written: [port_slack]"
puts "RESULT count [set_core_port_max_extra 15]"
puts "RESULT extra 15: [port_slack]"
set_core_port_max_extra 0
puts "RESULT set back: [port_slack]"
set saved $::core
unset ::core
if {[catch {set_core_port_max_extra 15} message]} { puts "RESULT bad input refused: $message" } else { puts "RESULT bad input accepted" }
set ::core $saved
