# ===========================================================================
# latency_ends.tcl : top registers at both ends of the clock spread
# ===========================================================================

# Run from the repository's root on a routed top, after make top-latency:
#   openroad -no_init -no_splash -exit scripts/latency_ends.tcl
# or on the tree stage's database with placement parasitics, as the tree
# stage itself times it:
#   LATENCY_STAGE=4_cts openroad -no_init -no_splash -exit scripts/latency_ends.tcl

source flow/top/settings.tcl

set corners {slow typical fast}
read_top_corners $corners
if {[info exists ::env(LATENCY_STAGE)]} {
  set database $build_dir/$::env(LATENCY_STAGE).odb
  read_db $database
  set_layer_estimates $top_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  set database $build_dir/6_final.odb
  set spef     $build_dir/6_final_%s.spef
  read_db $database
  foreach corner $corners {
    read_spef -corner $corner [format $spef [expr {$corner eq "typical" ? "slow" : $corner}]]
  }
}
puts "Database $database"
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

source flow/top/latency.tcl

sta::worst_slack_cmd max

# Late arrival at every register and macro clock pin outside the tiles, at SS
set rows {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "ttag_tile"} continue
  set time [vertex_latency [lindex [$pin vertices] 0] slow]
  if {$time ne ""} { lappend rows [list $time [get_full_name $pin]] }
}
set rows [lsort -real -index 0 $rows]

puts "Earliest"
foreach row [lrange $rows 0 14] { puts [format "%8.1f %s" {*}$row] }
puts "Latest"
foreach row [lrange $rows end-14 end] { puts [format "%8.1f %s" {*}$row] }
foreach threshold {490 500 560 570} {
  set count 0
  foreach row $rows { if {[lindex $row 0] < $threshold} { incr count } }
  puts "below $threshold ps: $count of [llength $rows]"
}

# Each tile's registers span its clk pin's arrival plus the view's shortest
# to longest internal insertion, as make top-latency counts them
set shortest [internal_insertion $tile_views/ttag_tile_slow.lib min]
set longest  [internal_insertion $tile_views/ttag_tile_slow.lib max]
set low  [lindex $rows 0 0]
set high [lindex $rows end 0]
foreach index {0 1 2 3 4 5 6 7} {
  set pin [pin_latency u_tile$index/clk slow]
  if {$pin eq ""} { error "no propagated clock at u_tile$index/clk" }
  puts [format "u_tile%d clk pin %.1f ps, registers %.1f to %.1f ps" $index $pin \
    [expr {$pin + $shortest}] [expr {$pin + $longest}]]
  set low  [expr {min($low, $pin + $shortest)}]
  set high [expr {max($high, $pin + $longest)}]
}
puts [format "spread through the hierarchy at SS: %.1f to %.1f ps, %.1f ps" $low $high [expr {$high - $low}]]

