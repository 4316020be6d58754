# ===========================================================================
# scan_hold_probe.tcl : scan-hop hold slack before and after leaf stitching
# ===========================================================================

# Reads a top database after the tree, counts the SI pins by hold slack at
# FF, stitches the chains again by clock leaf and counts again. The
# database on disk is not changed. PROBE_DB sets another database.

source flow/top/settings.tcl
source flow/common/scan_stitch.tcl

set database $build_dir/4_1_tree.odb
if {[info exists ::env(PROBE_DB)]} { set database $::env(PROBE_DB) }

read_top_corners fast
read_db $database
set ::clock_tree_built 1
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc si_hold_counts {} {
  set limits {0.0 5.0 10.0 20.0 30.0}
  set counts {0 0 0 0 0}
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq ""} continue
    for {set index 0} {$index < 5} {incr index} {
      if {$slack < [lindex $limits $index]} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
  return "SI pins under 0/5/10/20/30 ps of hold slack: [join $counts /]"
}

utl::info FLW 70 "as stitched: [si_hold_counts]"
scan_stitch $scan_chains leaf
estimate_parasitics -placement
utl::info FLW 71 "by clock leaf: [si_hold_counts]"
