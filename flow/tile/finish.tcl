# ===========================================================================
# finish.tcl : tile fill, extraction, final timing and hand-off files
# ===========================================================================

source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/backend.tcl

read_corners $backend_corners
read_db $build_dir/5_1_eco.odb

set report $build_dir/reports/6_final.rpt
file delete $report

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Each flavour needs its own fill, since a gap takes the implant of its
# neighbours
set fill_masters {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_legal
check_supplies

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Taps, fill and decap have no Liberty view, so they are found by master
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern {TAPCELL_* FILLER* DECAP*} {
      if {[string match $pattern [$master getName]]} { lappend physical_only [$master getName] }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------

foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

foreach corner $backend_corners {
  report_clock_latency -clocks {clk ring_clk} -scenes $corner >> $report
  report_clock_skew -scenes $corner >> $report
}
report_corner_slack $report final
report_stage_paths $report
