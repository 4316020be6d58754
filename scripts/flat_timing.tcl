# ===========================================================================
# flat_timing.tcl : flat timing of the top through its tiles
# ===========================================================================

source flow/common/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [setting FLAT_CORNER slow]
set modes        [setting FLAT_MODES {func ring shift}]
set output       [setting FLAT_DIR build/flat_timing]
set development  [setting FLAT_DEV 0]
set threads      [setting FLAT_THREADS 2]
set tile_netlist [setting FLAT_TILE_NETLIST build/ttag_tile/6_final.v]
set tile_spef    [setting FLAT_TILE_SPEF build/ttag_tile/6_final.spef]
set top_netlist  [setting FLAT_TOP_NETLIST build/ttag_top/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF build/ttag_top/6_final_$corner.spef]
set mode         [setting FLAT_MODE ""]

# A FAIL line is the last line of a session, so make and the corner's
# summary can read it
proc fail {reason} {
  global corner mode
  set where [expr {$mode eq "" ? $corner : "$corner $mode"}]
  puts "FAIL flat_timing $where: $reason"
  exit 1
}

proc format_slack {value} {
  if {$value eq "none"} { return "none" }
  return [format %.1f $value]
}

# Worst slack, or none where no path is constrained
proc slack_ps {seconds} {
  if {abs($seconds) > 1e10} { return "none" }
  return [sta::time_sta_ui $seconds]
}

set work $output/$corner
file mkdir $work

# ===========================================================================
# Corner: one session for each mode
# ===========================================================================

# Each mode is timed in a session of its own, so that no constraint of one
# mode is left behind in the next. The port budgets' helper also refuses a
# second reference pin on a port within one session.
if {$mode eq ""} {

  # -------------------------------------------------------------------------
  # Inputs
  # -------------------------------------------------------------------------

  file delete $output/flat_$corner.txt {*}[glob -nocomplain $work/*.result]
  if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
  }
  if {[info commands ord::get_db] ne ""} {
    fail "run this script in sta, whose network keeps the tiles' hierarchy"
  }
  set inputs [list $tile_netlist $tile_spef $top_netlist $lib_dir/fakeram_256x128.lib]
  if {$top_spef ne "none"} {
    lappend inputs $top_spef
  } elseif {!$development} {
    fail "no top parasitics, which only a development run (FLAT_DEV=1) may leave out"
  }
  foreach mode_name $modes {
    lappend inputs constraints/ttag_top.$mode_name.sdc
  }
  if {[catch {corner_libraries $corner} libraries]} {
    fail "cell libraries of the $corner corner: $libraries"
  }
  foreach file [concat $inputs $libraries] {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }

  # -------------------------------------------------------------------------
  # Modes
  # -------------------------------------------------------------------------

  set results {}
  set failures {}
  foreach mode_name $modes {
    set log    $work/$mode_name.log
    set result $work/$mode_name.result
    file delete $result
    set ::env(FLAT_MODE) $mode_name
    puts "Timing mode $mode_name at the $corner corner, log $log"
    catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}
    set stream [open $log]
    set last [lindex [split [string trim [read $stream]] \n] end]
    close $stream
    if {![file exists $result]} {
      if {![string match "FAIL flat_timing *" $last]} {
        set last "FAIL flat_timing $corner $mode_name: session ended without a result ($last)"
      }
      lappend failures [regsub {^FAIL flat_timing [^:]*: } $last "$mode_name: "]
      continue
    }
    set stream [open $result]
    dict set results $mode_name [read $stream]
    close $stream
  }
  unset ::env(FLAT_MODE)

  # -------------------------------------------------------------------------
  # Summary
  # -------------------------------------------------------------------------

  set negative {}
  set seconds 0
  set memory 0
  dict for {mode_name figures} $results {
    dict with figures {}
    foreach check {setup hold} {
      set wns [set ${check}_wns]
      if {$wns ne "none" && $wns < 0} {
        lappend negative "$mode_name $check [format %.1f $wns] ps"
      }
    }
    set seconds [expr {$seconds + $elapsed}]
    set memory  [expr {max($memory, $peak_kb)}]
  }
  set gigabytes [expr {$memory / 1048576.0}]

  if {[llength $negative]} {
    set outcome "negative slack in [join $negative {, }]"
  } else {
    set outcome "setup and hold slack positive in [join $modes {, }]"
  }
  if {[llength $failures]} {
    set verdict "FAIL flat_timing $corner: [join $failures {; }]"
  } elseif {$development} {
    set verdict "DEV flat_timing $corner: development inputs, $outcome"
  } elseif {[llength $negative]} {
    set verdict "FAIL flat_timing $corner: $outcome"
  } else {
    set verdict "PASS flat_timing $corner: $outcome"
  }

  if {$top_spef eq "none"} {
    set top_parasitics "none, pin loads only"
  } else {
    set top_parasitics $top_spef
  }

  # Columns shared by the summary and the run table
  set columns "%-6s  %-5s  %9s  %11s  %6s  %9s  %11s  %6s  %9s  %9s"
  set headings [list \
    [format $columns Corner Mode "Setup" "Setup TNS" Viol. Hold "Hold TNS" Viol. Across Across] \
    [format $columns "" "" WNS "" "" WNS "" "" setup hold]]
  proc table_rows {output corner_name modes columns} {
    set rows {}
    foreach mode_name $modes {
      set file $output/$corner_name/$mode_name.result
      if {![file exists $file]} continue
      set stream [open $file]
      set figures [read $stream]
      close $stream
      dict with figures {}
      lappend rows [format $columns $corner_name $mode_name \
        [format_slack $setup_wns] [format_slack $setup_tns] $setup_violations \
        [format_slack $hold_wns] [format_slack $hold_tns] $hold_violations \
        [format_slack $boundary_setup] [format_slack $boundary_hold]]
    }
    return $rows
  }

  set summary $output/flat_$corner.txt
  set stream [open $summary.new w]
  puts $stream "Flat timing of ttag_top at the $corner corner, clocks propagated"
  puts $stream ""
  puts $stream [format "%-14s %s" "Top netlist" $top_netlist]
  puts $stream [format "%-14s %s" "Top SPEF" $top_parasitics]
  puts $stream [format "%-14s %s" "Tile netlist" $tile_netlist]
  puts $stream [format "%-14s %s" "Tile SPEF" $tile_spef]
  puts $stream [format "%-14s %s" "Libraries" "[llength $libraries] cell libraries and fakeram_256x128"]
  if {$development} {
    puts $stream [format "%-14s %s" "Run" "development inputs, no sign-off figure"]
  }
  if {[dict size $results]} {
    set first [lindex [dict values $results] 0]
    puts $stream [format "%-14s %s" "Leaf cells" [dict get $first cells]]
    puts $stream [format "%-14s %s" "Annotation" [dict get $first annotation]]
  }
  puts $stream [format "%-14s %s" "Sessions" [format "%.0f s in all, at most %.1f GB" $seconds $gigabytes]]
  puts $stream ""
  puts $stream "Slack and TNS are in ps. Across is the worst path through a tile pin."
  puts $stream ""
  foreach line $headings {
    puts $stream $line
  }
  puts $stream [string repeat - [string length [lindex $headings 0]]]
  foreach line [table_rows $output $corner $modes $columns] {
    puts $stream $line
  }

  puts $stream ""
  puts $stream "Worst paths across a tile boundary"
  dict for {mode_name figures} $results {
    foreach check {setup hold} {
      puts $stream [format "  %-6s %-5s %9s ps  %s -> %s" $mode_name $check \
        [format_slack [dict get $figures boundary_$check]] {*}[dict get $figures boundary_${check}_path]]
    }
  }
  puts $stream ""
  puts $stream "Clock crossing from ring_clk to clk"
  dict for {mode_name figures} $results {
    puts $stream [format "  %-6s %s" $mode_name [dict get $figures ring_crossing]]
  }
  puts $stream ""
  puts $stream "Scan enable"
  dict for {mode_name figures} $results {
    puts $stream [format "  %-6s %s" $mode_name [dict get $figures scan_enable]]
  }
  puts $stream ""
  puts $stream "Port budgets count from these registers"
  dict for {mode_name figures} $results {
    foreach reference [dict get $figures references] {
      puts $stream [format "  %-6s %s" $mode_name $reference]
    }
  }
  puts $stream ""
  puts $stream $verdict
  close $stream
  file rename -force $summary.new $summary

  # -------------------------------------------------------------------------
  # Run table excerpt of both corners
  # -------------------------------------------------------------------------

  set rule [join [lmap width {6 5 9 11 6 9 11 6 9 9} {string repeat = $width}] "  "]
  set excerpt $output/flat_runs.rst
  set stream [open $excerpt.new w]
  puts $stream "The flat timing of the top is listed below. It times the eight tiles by"
  puts $stream "their own cells and parasitics, with clocks propagated and 5% derates."
  puts $stream "Slack and TNS are in ps, and Across is the worst path through a tile pin."
  puts $stream "Top parasitics: $top_parasitics."
  puts $stream ""
  puts $stream $rule
  foreach line $headings {
    puts $stream [string trimright $line]
  }
  puts $stream $rule
  foreach corner_name {slow fast} {
    foreach line [table_rows $output $corner_name $modes $columns] {
      puts $stream $line
    }
  }
  puts $stream $rule
  puts $stream ""
  puts $stream "::"
  puts $stream ""
  foreach corner_name {slow fast} {
    if {![file exists $output/flat_$corner_name.txt]} continue
    set stream_in [open $output/flat_$corner_name.txt]
    puts $stream "   [lindex [split [string trim [read $stream_in]] \n] end]"
    close $stream_in
  }
  close $stream
  file rename -force $excerpt.new $excerpt

  puts [format "Sessions took %.0f s in all, at most %.1f GB" $seconds $gigabytes]
  puts "Summary $summary, run table excerpt $excerpt"
  puts $verdict
  exit [expr {[string match "FAIL *" $verdict] ? 1 : 0}]
}

# ===========================================================================
# Mode: one session
# ===========================================================================

set session_start [clock milliseconds]

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

suppress_msg 1212
set libraries [concat [corner_libraries $corner] $lib_dir/fakeram_256x128.lib]
foreach file $libraries {
  read_liberty $file
}

# Fill, decap and tap cells have no Liberty view, so the link makes them
# black boxes. Their count is checked below.
suppress_msg 198
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design ttag_top} message] || !$message} {
  fail "ttag_top does not link: $message"
}

# ---------------------------------------------------------------------------
# Link checks
# ---------------------------------------------------------------------------

set tile_count 8
set tiles [lmap instance [get_cells -quiet -filter "ref_name == ttag_tile" *] {get_full_name $instance}]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of ttag_tile, not $tile_count"
}
foreach tile $tiles {
  if {[[get_cells $tile] is_leaf]} {
    fail "$tile is a black box, not the tile netlist"
  }
}

set cells 0
set physical 0
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] ne "NULL"} {
    incr cells
    continue
  }
  set master [get_name [$instance cell]]
  if {[string match TAPCELL_* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ($master)"
  }
}
$leaves finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a timing view, first [lrange $unlinked 0 2]"
}
puts "Link: $cells leaf cells with Liberty, $physical fill, decap and tap cells left out"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Every file is read into one set of parasitics. Timing uses a named set
# only through a scene, so the corner's scene is defined on it, and the
# annotation below is that of the scene.
if {$top_spef ne "none"} {
  read_spef -name flat $top_spef
}
foreach tile [setting FLAT_SPEF_TILES $tiles] {
  read_spef -name flat -path $tile $tile_spef
}
define_scene $corner -mode default -liberty $libraries -spef flat

# A driver without parasitics is left out only when its pin drives nothing.
# Without the top's SPEF, a development run also leaves out every driver of
# the top's own nets.
set listing $work/$mode.annotation
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set section ""
set drivers 0
set dangling 0
set partial 0
set top_drivers 0
set missing {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S.*)$} $line -> name]} continue
  incr drivers
  set inside [regexp {^(u_tile\d+)/} $name -> tile]
  if {!$inside && $top_spef eq "none"} {
    incr top_drivers
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        if {[$pins next] ne $pin} { incr loads }
      }
      $pins finish
    }
    if {!$loads} {
      incr dangling
      continue
    }
  }
  dict lappend missing [expr {$inside ? $tile : "ttag_top"}] $name
}
close $stream

if {[dict size $missing]} {
  set where [lmap {level names} $missing {string cat "[llength $names] in $level"}]
  fail "drivers without parasitics: [join $where {, }]"
}
if {$partial && $top_spef ne "none"} {
  fail "$partial drivers with parasitics on only part of their net"
}
set annotation "$drivers drivers without parasitics, $dangling of them drive nothing"
if {$top_spef eq "none"} {
  append annotation ", $top_drivers of the top left out, $partial across tiles partly"
}
puts "Parasitics: $annotation"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival over every register,
# the tiles' included, so the SDC is read with the tree taken as built
set ::clock_tree_built 1
if {[catch {read_constraints constraints/ttag_top.$mode.sdc} message]} {
  fail $message
}
# A bad input's constraints go on top of the mode's own
set extra_sdc [setting FLAT_EXTRA_SDC ""]
if {$extra_sdc ne "" && [catch {read_constraints $extra_sdc} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "$clock $pin"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set setup_wns        [slack_ps [sta::worst_slack_cmd max]]
set setup_tns        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns         [slack_ps [sta::worst_slack_cmd min]]
set hold_tns         [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_violations  [sta::endpoint_violation_count min]
puts [format "Setup: WNS %s ps, TNS %.1f ps, %d endpoints violated" [format_slack $setup_wns] $setup_tns $setup_violations]
puts [format "Hold:  WNS %s ps, TNS %.1f ps, %d endpoints violated" [format_slack $hold_wns] $hold_tns $hold_violations]

# ---------------------------------------------------------------------------
# Paths across tile boundaries
# ---------------------------------------------------------------------------

set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]
foreach {check delay} {setup max hold min} {
  set worst none
  set ends {- -}
  foreach path_end [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [slack_ps [$path_end slack]]
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
      set origin [[$path_end path] start_path]
      set ends [list [get_full_name [$origin pin]] [get_full_name [$path_end pin]]]
    }
  }
  set boundary_$check $worst
  set boundary_${check}_path $ends
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# Only the shift mode leaves scan_en free, and there every path from it must
# be timed, to the tiles' registers through their pins too
set scan_enable "held by case analysis"
if {$mode eq "shift"} {
  set scan_enable {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      fail "no $check path from scan_en is timed in the shift mode"
    }
    set path_end [lindex $paths 0]
    lappend scan_enable [format "%s %s ps at %s" $check \
      [format_slack [slack_ps [$path_end slack]]] [get_full_name [$path_end pin]]]
  }
  set scan_enable [join $scan_enable ", "]
  puts "Scan enable: $scan_enable"
}

# ---------------------------------------------------------------------------
# Ring clock to core clock
# ---------------------------------------------------------------------------

# The tile's own bound from ring_clk to clk is clock based, so in the flat
# design the top's equal bound must time every such path and no hold check
# may remain. Each search frees the path ends of the one before.
set bounded [find_timing_paths -from [get_clocks ring_clk] -to [get_clocks clk] \
  -path_delay max -sort_by_slack -group_path_count 1]
if {![llength $bounded]} {
  fail "no path from ring_clk to clk is timed"
}
foreach path_end $bounded {
  if {![$path_end is_path_delay]} {
    fail "a path from ring_clk to clk ending at [get_full_name [$path_end pin]] is timed without the bound"
  }
}
set ring_crossing [format "set_max_delay bound, worst slack %s ps at %s, no hold check" \
  [format_slack [slack_ps [[lindex $bounded 0] slack]]] [get_full_name [[lindex $bounded 0] pin]]]

set held [find_timing_paths -from [get_clocks ring_clk] -to [get_clocks clk] \
  -path_delay min -group_path_count 1]
if {[llength $held]} {
  fail "a path from ring_clk to clk ending at [get_full_name [[lindex $held 0] pin]] keeps a hold check"
}
puts "Crossing: $ring_crossing"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report $work/$mode.rpt
set stream [open $report w]
puts $stream "Flat timing of ttag_top, $corner corner, mode $mode"
puts $stream [format "Setup WNS %s ps, TNS %.1f ps, %d endpoints; hold WNS %s ps, TNS %.1f ps, %d endpoints" \
  [format_slack $setup_wns] $setup_tns $setup_violations [format_slack $hold_wns] $hold_tns $hold_violations]
close $stream
set fields {slew cap fanout}
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -through $boundary -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -through $boundary -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -through $boundary -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -through $boundary -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -from [get_clocks ring_clk] -to [get_clocks clk] -path_delay max -format full_clock_expanded -digits 1 >> $report
if {$mode eq "shift"} {
  report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 >> $report
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 >> $report
}

# ---------------------------------------------------------------------------
# Result for the corner's summary
# ---------------------------------------------------------------------------

set peak_kb 0
set stream [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $stream] -> peak_kb
close $stream
set elapsed [expr {([clock milliseconds] - $session_start) / 1000.0}]

set figures {}
foreach name {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
              boundary_setup boundary_setup_path boundary_hold boundary_hold_path
              ring_crossing scan_enable references annotation elapsed peak_kb} {
  dict set figures $name [set $name]
}
dict set figures cells "$cells with Liberty, $physical fill, decap and tap cells left out"
set stream [open $work/$mode.result w]
puts $stream $figures
close $stream
puts [format "Mode %s done in %.0f s, peak %.1f GB, report %s" $mode $elapsed [expr {$peak_kb / 1048576.0}] $report]
