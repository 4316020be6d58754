# ===========================================================================
# settings.tcl : top floorplan, power and placement settings
# ===========================================================================

source flow/common/settings.tcl

set design     ttag_top
set build_dir  build/ttag_top
set netlist    build/synth/results/asap7/ttag_top/base/1_synth.v
set tile_views build/ttag_tile/views
set flow_sdc   constraints/ttag_top.flow.sdc

# TOP_NETLIST and TILE_VIEWS point a run at other inputs
if {[info exists ::env(TOP_NETLIST)]} { set netlist $::env(TOP_NETLIST) }
if {[info exists ::env(TILE_VIEWS)]}  { set tile_views $::env(TILE_VIEWS) }
file mkdir $build_dir/reports

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Widths in um, derived in the floorplan section of the plan
set ram_channel    8.0
set west_strip     25.0
set tile_channel   8.0
set east_strip     10.0
set spine_height   58.0
set margin_x       1.296
set margin_y       1.35
set macro_halo     1.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Strap widths and pitches in um. A pitch is that of one net's straps.
set grid_m5_width   0.12
set grid_m5_pitch   2.16
set grid_m6_width   0.288
set grid_m6_pitch   4.32
set grid_m7_pitch   5.4
set grid_top_width  1.8
set grid_m8_pitch   5.6
set grid_m9_pitch   10.0

# Bumps per rail, centres in um from the die's lower left corner
set bump_pitch      50.0
dict set bump_origin VDD {25.0 25.0}
dict set bump_origin VSS {50.0 50.0}

# ---------------------------------------------------------------------------
# Routing and placement
# ---------------------------------------------------------------------------

set top_routing_layer M7
set tap_distance      25
set place_density     0.60
set setup_margin      0

# Global route keeps half of M2 for the pin access of the spine's cells,
# where the detailed router found most of its first violations
set groute_m2_adjustment 0.5

# Chain index by clock port
set scan_chains {clk 0 ring_clk 1}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

proc read_top_physical {} {
  global platform_dir tile_views
  read_physical
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $tile_views/ttag_tile.lef
}

# The SRAM has a typical view only, used at every corner with a 10% derate
proc read_top_corners {corners} {
  global lib_dir tile_views
  read_corners $corners
  foreach corner $corners {
    set files [list $lib_dir/fakeram_256x128.lib $tile_views/ttag_tile_$corner.lib]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# and above at about 19 ohm/um
set clock_wire_layer  M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ram_master_name   fakeram_256x128

# A tree net that drives more than branch_split_threshold buffers is split
# among copies of its buffer, each driving up to branch_split_size of them
set branch_split_threshold 10
set branch_split_size      8

# A leaf buffer's sink farther than leaf_sink_reach um from its output
# moves to a copy of that buffer placed among the far sinks
set leaf_sink_reach 60

# Leaves whose registers arrive more than leaf_tolerance ps before the
# leaf_percentile of all leaves at SS get a chain of leaf_delay_buffer
# cells, one for each leaf_delay_step ps of the gap, in up to leaf_rounds
# rounds. The step is the buffer's delay at SS on placement parasitics:
# the median of the 1,719 chain buffers of run 57's tree stage was 19.6 ps
# (18.5 to 34.0). With a step of 16 ps a chain of n buffers overshot its
# gap by a fifth, and the longest chains, of 11 buffers, put their
# registers 36 ps after the target before routing and 20 ps after the
# latest tile register after it.
set leaf_tolerance    8.0
set leaf_percentile   0.9
set leaf_delay_buffer BUFx2_ASAP7_75t_L
set leaf_delay_step   19.5
set leaf_rounds       3

# The readout macros' clock pins are delayed by the same buffers to within
# leaf_tolerance of ram_clock_lead ps before that target. On run 59's routed
# top they arrived 473.1 to 486.4 ps at SS, 12 to 26 ps before the earliest
# top register, which alone took the spread through the hierarchy over its
# limit; their worst input hold slack there was +35.0 ps at FF and their
# worst output setup slack +96.6 ps at SS.
set ram_clock_lead    15.0

# Tiles' registers are centred on the top's registers to within this many ps
# at the slow corner, by buffers of this kind in front of each tile's clk pin
set tile_centre_tolerance 8.0
set tile_centre_buffer    BUFx4f_ASAP7_75t_L
set tile_centre_rounds    4

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set backend_corners   {slow fast}
set max_wire_length   200
set hold_margin       20
set cts_setup_margin  10

# Margins of the repair on global-route parasitics. In the fifth run the
# detailed route took setup at SS from +0.1 ps, as that repair left it, to
# -20.2 ps, and the two hold misses left at FF after the ECO (-1.9 ps) were
# scan hops, whose margin had been 10 ps (top back-end record, section
# 4.20). The detailed route moves the clock arrivals as well as the data
# wires, so both margins cover part of that shift.
set groute_setup_margin     10
set groute_scan_hold_margin 15

# Chains stitched again by clock leaf after the tree, and the scan hops'
# own hold margin. A scan hop stitched by placement crossed leaves and took
# most of the hold buffers (9,759 of 11,959 in the second run); stitched by
# leaf, the tree stage needed 1,525 in place of 8,197. TOP_SCAN_BY_LEAF=0
# turns both off.
set scan_order_after_tree leaf
set scan_hold_margin      10
if {[info exists ::env(TOP_SCAN_BY_LEAF)] && !$::env(TOP_SCAN_BY_LEAF)} {
  set scan_order_after_tree ""
  set scan_hold_margin      ""
}

# Extra hold margin, in ps, on the paths from the scan input ports, for the
# repair only. The smaller scan margin is meant for a hop that launches and
# captures on one clock leaf, where a shift of that leaf's arrival moves
# both ends alike. A path from scan_in launches at the mean clock arrival
# (the port budget's reference) instead, so a shift of the capturing leaf
# goes straight into its slack: in the sixth run the one hold miss left at
# sign-off was scan_in[0] into an SI pin, at -0.092 ps after the global-route
# repair had left it at least 15 ps (top back-end record, section 4.21).
# During the repair the ports' minimum input delay is lowered by this much,
# and set back to the port budget's 0 afterwards.
set scan_port_hold_extra 15

# Sets the minimum input delay of every scan input port to -extra against
# the reference that the port budgets use (ttag_top.ports.sdc). Even chains
# run on clk and odd chains on ring_clk.
proc set_scan_port_min_delay {extra} {
  foreach {var clock} {core clk ring ring_clk} {
    if {![info exists ::$var] || [lindex [set ::$var] 1] ne $clock} {
      error "set_scan_port_min_delay: the port budgets' reference for $clock (::$var) is not defined"
    }
  }
  set ports [get_ports -quiet scan_in*]
  if {[llength $ports] == 0} {
    error "set_scan_port_min_delay: no scan input port"
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^scan_in\[([0-9]+)\]$} $name -> chain]} {
      error "set_scan_port_min_delay: unexpected port $name"
    }
    set ref [expr {$chain % 2 == 0 ? $::core : $::ring}]
    set_input_delay {*}$ref -min [expr {-$extra}] $port
  }
}

# With a scan margin, hold is repaired in two passes. A scan hop stitched by
# leaf launches and captures on one leaf, so the SI pins take the smaller
# margin and are left out of the first pass. Paths from the scan input
# ports carry scan_port_hold_extra on top in both passes.
proc repair_hold {args} {
  global hold_margin scan_hold_margin scan_port_hold_extra
  if {$scan_hold_margin eq ""} {
    repair_timing -hold -hold_margin $hold_margin {*}$args
    return
  }
  set_scan_port_min_delay $scan_port_hold_extra
  set scan_pins [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $hold_margin {*}$args
  unset_path_exceptions -hold -to $scan_pins
  repair_timing -hold -hold_margin $scan_hold_margin {*}$args
  set_scan_port_min_delay 0
}

# Extra setup margin, in ps, on the paths of the core clock's port budgets,
# for the global-route repair only. The budgets count from the register at
# the mean clock arrival (ttag_top.ports.sdc). The flow and sign-off see the
# tiles as timing views and take that mean over the top's registers; flat
# timing sees the tiles' registers too. In the ninth run its reference lay
# 10.4 ps later at SS, and ro_ready -> u_readout/ro_data[42] passed sign-off
# by 8.4 ps but missed flat timing by 2.0 ps (top back-end record, section
# 4.25). During the setup repair every maximum budget on clk is raised by
# this much, and set back afterwards. The stock tree's run met both with 0,
# so only the H-tree sets it (global_route.tcl).
set port_setup_extra 0

# Applies each maximum input and output budget on clk of ttag_top.ports.sdc
# again, raised by extra ps; 0 gives the budgets as written
proc set_core_port_max_extra {extra} {
  if {![info exists ::core] || [lindex $::core 1] ne "clk"} {
    error "set_core_port_max_extra: the port budgets' reference for clk (::core) is not defined"
  }
  set file constraints/ttag_top.ports.sdc
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$core\s+-max\s+([0-9.]+)\s+(\[get_ports [^]]+\])\s*$} \
           $line -> command value ports]} {
      uplevel #0 "$command {*}\$::core -max [expr {$value + $extra}] $ports"
      incr count
    }
  }
  if {$count == 0} {
    error "set_core_port_max_extra: no maximum budget on clk in $file"
  }
  return $count
}

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Each flavour needs its own fill, since a gap takes the implant of its
# neighbours
set fill_masters {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Setup and hold at each corner, one line each, into the log and the report
proc report_corner_slack {report stage} {
  set stream [open $report a]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set line [format "%-10s %-5s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %10.1f ps" \
      $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $line
    puts $stream $line
  }
  close $stream
}

proc report_stage_paths {report} {
  foreach corner [sta::scenes] {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

# The largest transitions at the top registers' clock pins, over the loaded
# corners, for the clock-pin slew limit that sign-off applies at TT
proc report_clock_pin_slews {report count} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell eq "ttag_tile" || [string match fakeram* $cell]} continue
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  set stream [open $report a]
  puts $stream "Largest clock-pin transitions (ps), worst loaded corner"
  foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 [expr {$count - 1}]] {
    puts $stream [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $stream
}

proc report_clock_tree {report} {
  foreach corner [sta::scenes] {
    report_clock_latency -clocks {clk ring_clk} -scenes $corner >> $report
    report_clock_skew -scenes $corner >> $report
  }
}
