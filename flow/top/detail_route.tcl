# ===========================================================================
# detail_route.tcl : top detailed route
# ===========================================================================

source flow/top/settings.tcl

read_top_corners slow
read_db $build_dir/5_1_groute.odb
set_layer_estimates $top_routing_layer

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_report $build_dir/reports/5_2_route_drc.rpt
file delete {*}[glob -nocomplain $drc_report*]
# A report after every iteration shows where the first one's violations lie
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
utl::info FLW 50 "detailed route: $violations violations"
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A route with violations is still written, so that finish and sign-off can
# show where they lie
check_supplies 0
write_db $build_dir/5_2_route.odb
