# ===========================================================================
# eco.tcl : timing ECO on the routed top by threshold-voltage swaps
# ===========================================================================
#
# The ECO changes masters only between the LVT and SLVT flavours of a cell,
# whose layouts differ in the implant alone, so the placement and every
# wire stay as routed. It runs in two sessions:
#
#   analysis  (ECO_STEP=analyse) extracts the routed wires, swaps cells
#             to SLVT on the setup and slew misses at the slow corner, and
#             back to LVT on hold misses at the fast corner where setup
#             allows, and writes the swaps as a Tcl list;
#   apply     (ECO_STEP=apply) reads the routed database again, lays the
#             power grid again over the cut rows (see below) and applies
#             the list, since extraction drops the router's patches and
#             the analysis session's database is not written.
#
# ECO_INPUT, ECO_OUTPUT and ECO_DIR point a run at other files.

source flow/top/settings.tcl

set eco_input  $build_dir/5_2_route.odb
set eco_output $build_dir/5_3_eco.odb
set eco_dir    $build_dir/eco
if {[info exists ::env(ECO_INPUT)]}  { set eco_input  $::env(ECO_INPUT) }
if {[info exists ::env(ECO_OUTPUT)]} { set eco_output $::env(ECO_OUTPUT) }
if {[info exists ::env(ECO_DIR)]}    { set eco_dir    $::env(ECO_DIR) }
file mkdir $eco_dir

set swap_file $eco_dir/swaps.tcl
set report    $eco_dir/5_3_eco.rpt

# Setup and hold margins of the swaps in ps, and the setup slack in ps that
# a stage keeps at the slow corner when hold takes it back to LVT
set eco_setup_margin 5
set eco_hold_margin      2
set eco_hold_setup_floor 30

# The two flavours by the master's suffix
set slow_suffix _ASAP7_75t_L
set fast_suffix _ASAP7_75t_SL

proc eco_step {} {
  if {![info exists ::env(ECO_STEP)]} {
    utl::error FLW 70 "ECO_STEP is not set: analyse or apply"
  }
  return $::env(ECO_STEP)
}

# ---------------------------------------------------------------------------
# Apply
# ---------------------------------------------------------------------------

if {[eco_step] eq "apply"} {
  read_db $eco_input

  # The grid is laid again over the cut rows. The grid stage now cuts the
  # rows before it lays the grid, which makes this a repeat of the same
  # shapes; on a database whose grid was laid on whole rows (before that
  # change), the rails, their via stacks and the M5 straps ran on over the
  # SRAMs and the tiles, and this removes them. Every shape of the new grid
  # lies inside a shape of the old one on the same net and layer, so the
  # routed wires keep their clearances.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source flow/top/grid.tcl
  pdngen

  if {![file exists $swap_file]} {
    utl::error FLW 71 "no swap list $swap_file: run the analysis first"
  }
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  source $swap_file
  foreach {name master_name} $eco_swaps {
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 72 "swap $name to $master_name: instance or master not found"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 73 "swap $name to $master_name refused"
    }
    incr count
  }
  utl::info FLW 74 "applied $count threshold-voltage swaps"
  check_legal
  write_db $eco_output
  exit 0
}

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

read_top_corners $backend_corners
read_db $eco_input
set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
file delete $report

# Parasitics of the routed wires, as the finish stage extracts them.
# ECO_SPEF names an extraction of the same wires to read in its place.
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $eco_dir/routed.spef
  write_spef $spef
}
foreach corner $backend_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_corner_slack $report routed

# Whether an instance is off the clock tree, which the ECO leaves alone.
# A flip-flop counts as off it: its clock input is a sink of the tree, and
# a swap changes that pin's load by a fraction of a femtofarad, which the
# analysis session times with the rest. In the seventh run the last setup
# misses at SS ran through all-SLVT logic from an LVT flip-flop, so that
# its clock-to-output was the one stage left to swap (top back-end record,
# section 4.22). Clock buffers, clock gates (their GCLK output is on the
# tree) and the tiles stay out.
set eco_register_masters {SDFH* DFFH* DFFL* SDFL*}
proc off_clock_tree {inst} {
  global eco_register_masters
  set master [[$inst getMaster] getName]
  set register 0
  foreach pattern $eco_register_masters {
    if {[string match $pattern $master]} { set register 1 }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    if {!$register || [[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# The SLVT twin of an instance's master, or NULL where there is none or
# where the instance is on the clock tree
proc fast_master {inst} {
  global slow_suffix fast_suffix
  set name [[$inst getMaster] getName]
  if {![string match *$slow_suffix $name]} { return NULL }
  if {![off_clock_tree $inst]} { return NULL }
  return [[ord::get_db] findMaster [string map [list $slow_suffix $fast_suffix] $name]]
}

# Setup at the slow corner: every LVT cell on each path that misses
# the margin goes to its SLVT twin, worst paths first, a round at a time
proc swap_setup_paths {margin max_paths} {
  set swaps {}
  set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count $max_paths -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} { continue }
      set inst [$db_pin getInst]
      if {[dict exists $swaps [$inst getName]]} { continue }
      set fast [fast_master $inst]
      if {$fast ne "NULL"} { dict set swaps [$inst getName] [list $inst $fast] }
    }
  }
  dict for {name item} $swaps {
    lassign $item inst fast
    $inst swapMaster $fast
  }
  return [list [llength $paths] [dict size $swaps]]
}

# The LVT twin of an instance's master, on the same terms
proc slow_master {inst} {
  global slow_suffix fast_suffix
  set name [[$inst getMaster] getName]
  if {![string match *$fast_suffix $name]} { return NULL }
  if {![off_clock_tree $inst]} { return NULL }
  return [[ord::get_db] findMaster [string map [list $fast_suffix $slow_suffix] $name]]
}

# Hold at the fast corner: each SLVT stage on a path under the hold
# margin goes back to LVT, where the worst setup path through
# it keeps at least setup_floor ps at the slow corner
proc swap_hold_paths {margin setup_floor max_paths} {
  set swaps {}
  set paths [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
    -group_path_count $max_paths -endpoint_path_count 1 -slack_max $margin]
  set path_count [llength $paths]
  # The output pins of SLVT stages, gathered before the setup queries
  # below, since each new path search frees the paths of the last one
  set candidates {}
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} { continue }
      if {[slow_master [$db_pin getInst]] eq "NULL"} { continue }
      lappend candidates $pin $db_pin
    }
  }
  foreach {pin db_pin} $candidates {
    set inst [$db_pin getInst]
    if {[dict exists $swaps [$inst getName]]} { continue }
    set setup [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $setup_floor} { continue }
    dict set swaps [$inst getName] [list $inst [slow_master $inst]]
  }
  dict for {name item} $swaps {
    lassign $item inst slow
    $inst swapMaster $slow
  }
  return [list $path_count [dict size $swaps]]
}

# Pins over the slew limit at the slow corner, from the checker's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The database's pin of a name as the timer reports it, in which the
# brackets of the hierarchy are not escaped
proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set term [string range $pin_name [expr {$slash + 1}] end]
  foreach name [list [string map {[ \\[ ] \\]} $inst_name] $inst_name] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return [$inst findITerm $term] }
  }
  return NULL
}

# The driver of each violating pin's net goes to SLVT. A driver
# that is already SLVT, or on the clock tree, is listed and left.
proc swap_slew_drivers {} {
  set swapped 0
  set left {}
  set block [ord::get_db_block]
  foreach pin_name [slew_violators] {
    set iterm [find_iterm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 82 "slew report names $pin_name, which the database does not have"
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      set fast [fast_master $inst]
      if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
      } else {
        lappend left "$pin_name driven by [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  return [list $swapped [lsort -unique $left]]
}

for {set round 1} {$round <= 4} {incr round} {
  lassign [swap_setup_paths $eco_setup_margin 2000] paths swapped
  utl::info FLW 81 "setup round $round: $paths paths under $eco_setup_margin ps, $swapped cells swapped"
  report_corner_slack $report "setup$round"
  if {$swapped == 0} { break }
}

# Slew: two rounds, since a swap changes the load of the stage before
for {set round 1} {$round <= 2} {incr round} {
  lassign [swap_slew_drivers] swapped left
  utl::info FLW 75 "slew round $round: $swapped drivers swapped, [llength $left] left"
}
foreach item $left {
  utl::warn FLW 76 "slew miss left: $item"
}
report_corner_slack $report slew

# Hold last, so that no setup or slew swap undoes it
for {set round 1} {$round <= 2} {incr round} {
  lassign [swap_hold_paths $eco_hold_margin $eco_hold_setup_floor 500] paths swapped
  utl::info FLW 83 "hold round $round: $paths paths under $eco_hold_margin ps, $swapped cells swapped back"
  if {$swapped == 0} { break }
}
report_corner_slack $report swapped

# ---------------------------------------------------------------------------
# Swap list
# ---------------------------------------------------------------------------

# Every change must be a flavour swap of a cell that was there before
set stream [open $swap_file w]
puts $stream "# swaps.tcl : written by flow/top/eco.tcl from $eco_input"
puts $stream "set eco_swaps {"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 77 "the ECO added instance $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[string map [list $fast_suffix $slow_suffix] $new] ne [string map [list $fast_suffix $slow_suffix] $old]} {
      utl::error FLW 78 "$name changed from $old to $new, which is not a flavour swap"
    }
    puts $stream "  [list $name $new]"
    incr count
  }
}
puts $stream "}"
close $stream
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 79 "the ECO removed instances"
}
utl::info FLW 80 "$count threshold-voltage swaps written to $swap_file"

report_stage_paths $report
