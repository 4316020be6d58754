# ===========================================================================
# detail_place.tcl : tile legal placement and placed timing
# ===========================================================================

source flow/common/settings.tcl
source flow/tile/settings.tcl

read_corners slow
read_db $build_dir/3_2_repair.odb
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_dont_use $dont_use_cells

detailed_placement
source flow/common/mirror.tcl
mirror_cells
check_legal

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_supplies
check_constraints $build_dir/reports/3_3_check_setup.rpt
report_stage_timing $build_dir/reports/3_3_placed.rpt

write_db $build_dir/3_3_placed.odb
write_verilog $build_dir/3_3_placed.v
