# ===========================================================================
# tile_clock_latency.tcl : clock latency to every tile register
# ===========================================================================

# The latency of each tile's registers is the propagated latency from the
# clk port to the tile's clk pin plus the tile's internal insertion, which
# its Liberty view carries as a clock tree path arc. LATENCY_LIMIT sets
# another limit, LATENCY_DB and LATENCY_SPEF another top, and an empty
# LATENCY_SPEF takes placement estimates.

source flow/top/settings.tcl

set database $build_dir/6_final.odb
set spef     $build_dir/6_final_%s.spef
if {[info exists ::env(LATENCY_DB)]}   { set database $::env(LATENCY_DB) }
if {[info exists ::env(LATENCY_SPEF)]} { set spef $::env(LATENCY_SPEF) }
set corners  {slow typical fast}
set limit    590.0
if {[info exists ::env(LATENCY_LIMIT)]} { set limit $::env(LATENCY_LIMIT) }
set spread_limit 100.0
if {[info exists ::env(SPREAD_LIMIT)]} { set spread_limit $::env(SPREAD_LIMIT) }
set output   $build_dir/reports/6_tile_clock_latency.txt
if {[info exists ::env(LATENCY_REPORT_DIR)]} { set output $::env(LATENCY_REPORT_DIR)/6_tile_clock_latency.txt }

read_top_corners $corners
read_db $database
if {$spef eq ""} {
  read_constraints $flow_sdc
  set_propagated_clock [all_clocks]
  set_layer_estimates $top_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  # The extraction has one model, and the finish writes it for the slow
  # and the fast corner, so the typical corner reads the slow file
  foreach corner $corners {
    read_spef -corner $corner [format $spef [expr {$corner eq "typical" ? "slow" : $corner}]]
  }
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

source flow/top/latency.tcl

sta::worst_slack_cmd max
set stream [open $output w]
set rule "# [string repeat = 75]"
puts $stream $rule
puts $stream "# ttag_top_clock_latency.txt : written by scripts/tile_clock_latency.tcl"
puts $stream $rule
puts $stream ""
puts $stream "Database    $database"
puts $stream "Parasitics  [expr {$spef eq "" ? "placement estimates" : $spef}]"
puts $stream "Tile views  $tile_views"
puts $stream ""
puts $stream [format "%-8s %-8s %10s %10s %10s %10s %8s" \
  Tile Corner "Pin (ps)" "Tile (ps)" "Total (ps)" "Limit (ps)" Result]
set failed 0
foreach corner $corners {
  set internal [internal_insertion $tile_views/ttag_tile_$corner.lib]
  foreach index {0 1 2 3 4 5 6 7} {
    set pin_time [pin_latency u_tile$index/clk $corner]
    if {$pin_time eq ""} { error "no propagated clock at u_tile$index/clk in $corner" }
    set total [expr {$pin_time + $internal}]
    set result [expr {$total <= $limit ? "pass" : "FAIL"}]
    if {$result ne "pass"} { incr failed }
    puts $stream [format "%-8s %-8s %10.1f %10.1f %10.1f %10.1f %8s" \
      u_tile$index $corner $pin_time $internal $total $limit $result]
  }
}

# ---------------------------------------------------------------------------
# Spread over every register of the hierarchy
# ---------------------------------------------------------------------------

# Top registers by their own late arrival, tile registers by the pin's plus
# the view's shortest and longest internal insertion
puts $stream ""
puts $stream [format "%-8s %12s %12s %12s %12s %12s" \
  Corner "Top min" "Top max" "Tile min" "Tile max" "Spread (ps)"]
set spread_failed 0
foreach corner $corners {
  set top [top_register_latencies $corner]
  set shortest [internal_insertion $tile_views/ttag_tile_$corner.lib min]
  set longest  [internal_insertion $tile_views/ttag_tile_$corner.lib max]
  set pins [lmap index {0 1 2 3 4 5 6 7} {pin_latency u_tile$index/clk $corner}]
  set tile_min [expr {[tcl::mathfunc::min {*}$pins] + $shortest}]
  set tile_max [expr {[tcl::mathfunc::max {*}$pins] + $longest}]
  set low  [tcl::mathfunc::min {*}$top $tile_min]
  set high [tcl::mathfunc::max {*}$top $tile_max]
  set spread [expr {$high - $low}]
  if {$spread > $spread_limit} { incr spread_failed }
  puts $stream [format "%-8s %12.1f %12.1f %12.1f %12.1f %12.1f" $corner \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $tile_min $tile_max $spread]
}
close $stream
puts [exec cat $output]
if {$failed} {
  utl::error FLW 61 "$failed tile latencies over $limit ps, listed in $output"
}
if {$spread_failed} {
  utl::error FLW 62 "the spread over the hierarchy exceeds $spread_limit ps at $spread_failed corners, listed in $output"
}
utl::info FLW 60 "every tile latency within $limit ps, and the spread within $spread_limit ps"
