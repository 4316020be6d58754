# ===========================================================================
# handoff_sdc_time.tcl : one timing session of a hand-off level
# ===========================================================================

# Run by scripts/handoff_sdc_check.py, which names every input in the
# environment. The session reads nothing else, so a written file that still
# needed the repository would fail here.
set level   $::env(CHECK_LEVEL)
set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)
set kind    $::env(CHECK_KIND)
set corners {slow fast}

proc fail {reason} {
  puts "FAIL session: $reason"
  exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_verilog $netlist
if {[catch {link_design $level} message] || !$message} {
  fail "$level does not link: $message"
}
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF_[string toupper $corner])
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The repository's mode file needs the sign-off helper and the tree taken
# as built, and leaves the clocks ideal. The written file must carry all of
# that itself.
puts "SDC begin"
if {$kind eq "repository"} {
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
  set_propagated_clock [all_clocks]
} elseif {$kind eq "written"} {
  if {[info commands at_mean_arrival] ne ""} {
    fail "at_mean_arrival is defined before the written file is read"
  }
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
} else {
  fail "unknown kind $kind"
}
puts "SDC end"

# ---------------------------------------------------------------------------
# Slack and endpoints
# ---------------------------------------------------------------------------

set result {}
foreach {corner delay check} {slow max setup fast min hold} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay \
    -group_path_count 1000000000 -endpoint_path_count 1 -sort_by_slack]
  set pins {}
  set worst ""
  foreach path_end $ends {
    dict set pins [get_full_name [$path_end pin]] 1
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $check path is timed at the $corner corner"
  }
  lappend result ${check}_slack [format %.3f $worst] ${check}_endpoints [dict size $pins]
}

puts "RESULT $result"
