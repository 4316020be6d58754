# ===========================================================================
# eco.tcl : tile port buffers on the routed database
# ===========================================================================

source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/backend.tcl

read_corners $backend_corners
read_db $build_dir/5_route.odb
set_layer_estimates $top_routing_layer
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Ports without a buffer
# ---------------------------------------------------------------------------

# The tree stage buffers the ports. A port still bare gets its buffer
# here, and only then are the changed nets routed again.
set block [ord::get_db_block]
global_route -start_incremental
set changed [buffer_bare_ports]
if {![llength $changed]} {
  write_db $build_dir/5_1_eco.odb
  exit
}
global_connect

# Only the new buffers move
set fixed {}
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_legal

foreach name $changed {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_report $build_dir/reports/5_1_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "Detailed route: $violations violations"

check_supplies
if {$violations} {
  write_db $build_dir/5_1_eco_failed.odb
  error "detailed route left $violations violations, listed in $drc_report"
}
write_db $build_dir/5_1_eco.odb
