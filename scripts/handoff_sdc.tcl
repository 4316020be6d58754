# ===========================================================================
# handoff_sdc.tcl : standalone hand-off SDC of one level and mode
# ===========================================================================

source flow/common/settings.tcl

set handoff $::env(HANDOFF_DIR)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set output  $::env(HANDOFF_OUT)
set source_sdc constraints/$level.$mode.sdc
set corners {slow fast}
set corner_names {slow SS fast FF}

proc fail {reason} {
  global level mode
  puts "FAIL handoff_sdc $level $mode: $reason"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set netlist $handoff/$level/$level.v
if {$level eq "ttag_tile"} {
  set spef [dict create slow $handoff/ttag_tile/ttag_tile.spef fast $handoff/ttag_tile/ttag_tile.spef]
} elseif {$level eq "ttag_top"} {
  set spef [dict create slow $handoff/ttag_top/ttag_top_slow.spef fast $handoff/ttag_top/ttag_top_fast.spef]
} else {
  fail "unknown level"
}

set libraries {}
set macro_libraries {}
foreach corner $corners {
  if {[catch {corner_libraries $corner} files]} {
    fail "cell libraries of the $corner corner: $files"
  }
  if {$level eq "ttag_top"} {
    dict lappend macro_libraries $corner $lib_dir/fakeram_256x128.lib $handoff/ttag_tile/ttag_tile_$corner.lib
  } else {
    dict set macro_libraries $corner {}
  }
  dict set libraries $corner [concat $files [dict get $macro_libraries $corner]]
}

foreach file [concat $netlist $source_sdc [dict values $spef] {*}[dict values $libraries]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Both corners in one session, so that each budget's reference register is
# the one nearest the mean arrival at SS and at FF together
suppress_msg 1212
define_corners {*}$corners
set macros {}
foreach corner $corners {
  foreach file [dict get $libraries $corner] {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty -corner $corner $file
    if {$file in [dict get $macro_libraries $corner]} {
      foreach library [get_libs *] {
        if {[get_name $library] in $before} continue
        foreach cell [get_lib_cells [get_name $library]/*] {
          lappend macros [get_name $cell]
        }
      }
    }
  }
}
set macros [lsort -unique $macros]

read_verilog $netlist
if {[catch {link_design $level} message] || !$message} {
  fail "$level does not link: $message"
}
foreach corner $corners {
  read_spef -corner $corner [dict get $spef $corner]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The routed tree is taken as built, as in sign-off, so the port budgets
# get their reference pins
set ::clock_tree_built 1
if {[catch {read_constraints $source_sdc} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------------------

# at_mean_arrival takes its mean over every clock pin with a timing check,
# the macros' pins included when no OpenROAD database names them. The mean
# of the registers alone is recorded beside it.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set registers [dict get [::clock_arrival::latencies $macros] $clock]
  set arrivals [dict get $registers $pin]
  set row [list $clock [get_full_name $pin]]
  foreach corner $corners {
    set sum 0.0
    set count 0
    dict for {register times} $registers {
      set sum [expr {$sum + [dict get $times $corner]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    lappend row [dict get $corner_names $corner] \
      [sta::time_sta_ui [dict get $arrivals $corner]] [sta::time_sta_ui $mean] $count
  }
  lappend references $row
}
if {![llength $references] && $mode ne "views"} {
  fail "no port budget has a reference pin"
}

# ---------------------------------------------------------------------------
# Written constraints
# ---------------------------------------------------------------------------

set raw $output.raw
write_sdc -no_timestamp $raw
set stream [open $raw]
set lines [split [string trimright [read $stream]] \n]
close $stream
file delete $raw

# Each exception keeps the reason that the mode file gives for it
set reasons {
  {^set_case_analysis 0 \[get_ports \{scan_en\}\]$}
    {Scan never shifts in this mode}
  {^set_max_delay -ignore_clock_latency -from \[get_clocks \{ring_clk\}\] -to \[get_clocks \{clk\}\] [0-9.]+$}
    {The clocks are asynchronous. The configuration is static while the core
runs and the ring-done flag is synchronized, so every path from ring_clk
to clk is bounded to one core period without clock latency.}
  {^set_false_path -hold -from \[get_clocks \{ring_clk\}\] -to \[get_clocks \{clk\}\]$}
    {The bound above replaces the setup check, and no hold check applies}
}
set notes {
  {^set_timing_derate -cell_delay -early [0-9.]+ \[get_lib_cells \{fakeram_256x128/fakeram_256x128\}\]$}
    {The SRAM has a typical view only, so it is derated by 10% at every corner}
}
set exceptions {set_case_analysis set_false_path set_multicycle_path set_max_delay
                set_min_delay set_disable_timing set_clock_groups set_logic_zero
                set_logic_one set_logic_dc}

# write_sdc breaks an exception over lines ending in a backslash, which are
# kept as they are and read as one command
set commands {}
set command {}
foreach line $lines {
  lappend command $line
  if {[string index $line end] ne "\\"} {
    lappend commands $command
    set command {}
  }
}

set titles {
  {Timing Constraints} {Clocks, port budgets and exceptions}
  Environment          {Loads, drivers, case analysis and derates}
  {Design Rules}       {}
}
set body {}
set seen {}
set rule [string repeat - 75]
foreach command $commands {
  set text [regsub -all {\\\s+} [join $command " "] " "]
  set text [regsub -all {\s+} $text " "]
  if {[regexp {^#+$} $text] || $text eq "# Created by write_sdc"} continue
  if {[regexp {^# (.*)$} $text -> title]} {
    if {![dict exists $titles $title]} {
      fail "write_sdc section $title is not known"
    }
    set title [dict get $titles $title]
    if {$title ne ""} {
      lappend body "" "# $rule" "# $title" "# $rule" ""
    }
    continue
  }

  # The fast corner's copy of a library cell gives a second, equal line
  if {[dict exists $seen $text]} continue
  dict set seen $text 1

  if {[lindex [split $text] 0] in $exceptions} {
    set reason ""
    foreach {pattern words} $reasons {
      if {[regexp $pattern $text]} {
        set reason $words
      }
    }
    if {$reason eq ""} {
      fail "no reason is known for the exception: $text"
    }
    lappend body "" {*}[lmap words [split $reason \n] {string cat "# " $words}]
  }
  foreach {pattern words} $notes {
    if {[regexp $pattern $text]} {
      lappend body "" "# $words"
    }
  }
  lappend body {*}$command
  if {[lindex [split $text] 0] in $exceptions} {
    lappend body ""
  }
}
set body [split [regsub -all {\n\n\n+} [join $body \n] "\n\n"] \n]
while {[lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}

# ---------------------------------------------------------------------------
# File
# ---------------------------------------------------------------------------

set descriptions {
  func  {functional mode}
  ring  {ring load mode}
  shift {scan shift mode}
  views {constraints of the timing views}
}
set level_names {ttag_tile tile ttag_top top}
set description "[dict get $descriptions $mode] of the [dict get $level_names $level], written by scripts/handoff_sdc.tcl"

set stream [open $output.new w]
puts $stream "# [string repeat = 75]"
puts $stream "# [file tail $output] : $description"
puts $stream "# [string repeat = 75]"
puts $stream ""
puts $stream "# Units are ps and fF. The file was written from the project's"
puts $stream "# $source_sdc on the hand-off netlist and parasitics, with"
puts $stream "# clocks propagated and the SS and FF corners in one session. Every port"
puts $stream "# budget counts from its clock's reference pin listed below, the register"
puts $stream "# whose arrival lies nearest the mean arrival at both corners together."
if {[llength $references]} {
  puts $stream "#"
  set columns "# %-9s %-48s %-6s %9s %9s %9s"
  puts $stream [format $columns Clock "Reference pin" Corner Arrival Mean Registers]
  foreach row $references {
    lassign $row clock pin
    foreach {corner arrival mean count} [lrange $row 2 end] {
      puts $stream [string trimright [format $columns $clock $pin $corner \
        [format %.1f $arrival] [format %.1f $mean] $count]]
      set clock ""
      set pin ""
    }
  }
}
puts $stream ""
foreach line $body {
  puts $stream $line
}
close $stream
file rename -force $output.new $output

foreach row $references {
  puts "Reference [join $row { }]"
}
puts "Wrote $output, [llength $commands] commands"
