# ===========================================================================
# detail_place.tcl : top legal placement
# ===========================================================================

source flow/top/settings.tcl

read_top_corners slow
read_db $build_dir/3_2_repair.odb
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer

detailed_placement
source flow/common/mirror.tcl
mirror_cells
check_legal

estimate_parasitics -placement
check_supplies 0
check_macros
report_stage_timing $build_dir/reports/3_3_placed.rpt

write_db $build_dir/3_3_placed.odb
write_def $build_dir/3_3_placed.def
