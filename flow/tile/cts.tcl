# ===========================================================================
# cts.tcl : tile clock tree and post-tree timing repair
# ===========================================================================

source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/backend.tcl

read_corners $backend_corners
read_db $build_dir/3_3_placed.odb
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set report $build_dir/reports/4_cts.rpt
file delete $report

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# One tree for clk and one behind the ring clock gate, which also carry the
# scan shift
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner $backend_corners {
  report_clock_latency -clocks {clk ring_clk} -scenes $corner >> $report
  # report_clock_skew ignores -clocks in this release, so all clocks
  report_clock_skew -scenes $corner >> $report
}
report_corner_slack $report tree

# ---------------------------------------------------------------------------
# Port budgets from the tree
# ---------------------------------------------------------------------------

# The port delays now count from the register nearest the mean arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $report budgets

# ---------------------------------------------------------------------------
# Setup and hold repair at both corners
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -repair_tns 100
global_connect
estimate_parasitics -placement

# Nearly every scan hop needs a hold buffer at this margin, more than the
# default cap of 20% of the instances allows
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin -max_buffer_percent 35
global_connect

# Port buffers go in before routing, so that the ECO stage has nothing to
# route again
buffer_bare_ports
global_connect

detailed_placement
source flow/common/mirror.tcl
mirror_cells
check_legal

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_supplies
check_constraints $build_dir/reports/4_check_setup.rpt
report_corner_slack $report repaired
report_stage_paths $report

write_db $build_dir/4_cts.odb
