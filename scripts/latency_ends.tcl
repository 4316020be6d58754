# ===========================================================================
# latency_ends.tcl : top registers at both ends of the clock spread
# ===========================================================================

# Run from the repository's root on a routed top, after make top-latency:
#   openroad -no_init -no_splash -exit scripts/latency_ends.tcl

source flow/top/settings.tcl

set database $build_dir/6_final.odb
set spef     $build_dir/6_final_%s.spef
set corners  {slow typical fast}

read_top_corners $corners
read_db $database
foreach corner $corners {
  read_spef -corner $corner [format $spef [expr {$corner eq "typical" ? "slow" : $corner}]]
}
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
