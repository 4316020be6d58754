# ===========================================================================
# global_route.tcl : top global route and repair on its parasitics
# ===========================================================================

source flow/top/settings.tcl
# top_clock_htree: whether the tree stage built the plan's trunk and H-tree
source flow/top/htree.tcl

read_top_corners $backend_corners
read_db $build_dir/4_cts.odb
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_global_routing_layer_adjustment M2 $groute_m2_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# The port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set report $build_dir/reports/5_1_groute.rpt
file delete $report

# The router takes one layer range for every clock net and runs the trunk
# and H-tree nets on M4 and M5 (top back-end record, section 4.23). With the
# H-tree, their segments are lifted to M6 and M7 (scripts/htree_segments.py)
# and read back. An incremental route with no net to route then writes the
# lifted routes into the guides that the detailed router follows. A repair
# pass that moves a trunk buffer has its nets routed on M4 and M5 again, so
# the lift follows each pass; nets already lifted are kept as they are.
proc lift_htree_trunk {tag} {
  global build_dir
  set raw    $build_dir/5_1_segments.txt
  set lifted $build_dir/5_1_segments_lifted.txt
  write_global_route_segments $raw
  set result [exec python3 scripts/htree_segments.py $raw $lifted]
  utl::info FLW 93 "$tag: $result"
  read_global_route_segments $lifted
  global_route -start_incremental
  global_route -end_incremental
  file delete $raw $lifted
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack $report global
if {$top_clock_htree} {
  lift_htree_trunk global
  estimate_parasitics -global_routing
  report_corner_slack $report lifted
}

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

# Two passes: the nets that the first pass's buffers and moves reroute
# change the timing again, and in the fourth run they took hold at FF from
# +10.0 ps, as the repair left it, to -20.8 ps. Both passes take the
# global-route margins of settings.tcl, against the shift that the detailed
# route brings.
#
# With the H-tree, two misses of the ninth run's sign-off and flat timing
# (top back-end record, section 4.25) set two margins here. Its one slew
# miss, 337.4 ps against 320 ps on the routed top, read 260.6 ps on
# global-route parasitics, under the 10% slew margin; 30% takes in such a
# net. And its port path ro_ready -> u_readout/ro_data[42] lost 10.4 ps in
# flat timing to the other reference of the port budgets, against which
# the setup repair takes port_setup_extra (settings.tcl). The stock tree's
# run met both with the smaller margins, which it keeps.
set groute_slew_margin 10
if {$top_clock_htree} {
  set groute_slew_margin 30
  set port_setup_extra   15
}
if {$scan_hold_margin ne ""} { set scan_hold_margin $groute_scan_hold_margin }
foreach pass {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $groute_slew_margin -cap_margin 10
  if {$port_setup_extra} { set_core_port_max_extra $port_setup_extra }
  repair_timing -setup -setup_margin $groute_setup_margin -skip_pin_swap -repair_tns 100
  if {$port_setup_extra} { set_core_port_max_extra 0 }
  repair_hold -max_buffer_percent 10
  global_connect
  detailed_placement
  check_legal
  global_route -end_incremental -verbose \
    -congestion_report_file $build_dir/reports/5_1_congestion_repair$pass.rpt
  if {$top_clock_htree} { lift_htree_trunk pass$pass }
  estimate_parasitics -global_routing
  report_corner_slack $report [expr {$pass == 2 ? "repaired" : "pass$pass"}]
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The technology LEF has no antenna rules and the kit no diode cell, so the
# check is expected to find nothing and there is nothing to repair
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_supplies 0
report_clock_tree $report
report_clock_pin_slews $report 20
report_stage_paths $report

write_db $build_dir/5_1_groute.odb
write_guides $build_dir/5_1_groute.guide
if {$top_clock_htree} {
  # The guides of the trunk and branch nets must lie on M6 and M7
  exec python3 scripts/htree_layers.py --guide $build_dir/5_1_groute.guide >@ stdout
}
