# ===========================================================================
# latency.tcl : clock latency of tile pins, tile registers and top registers
# ===========================================================================

# Sourced by the tree stage, which centres the tiles' registers on the top's,
# and by scripts/tile_clock_latency.tcl, which reports them

# ---------------------------------------------------------------------------
# Internal insertion from the tile views
# ---------------------------------------------------------------------------

# Largest (max) or smallest (min) value of the clk pin's clock tree path arc
proc internal_insertion {file {side max}} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  # The first quantifier sets a Tcl pattern's greediness, so none comes
  # before the lazy one
  if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> body]} {
    error "$file has no clk pin"
  }
  if {![regexp "timing_type : ${side}_clock_tree_path;(.*?)\n      \}" $body -> arc]} { return 0.0 }
  set values [regexp -all -inline {values\("([-0-9.]+)"\)} $arc]
  return [tcl::mathfunc::$side {*}[lmap {match value} $values {set value}]]
}

# ---------------------------------------------------------------------------
# Latency to each tile pin
# ---------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin in one corner, in ps
proc pin_latency {pin_name corner} {
  return [vertex_latency [lindex [[get_pins $pin_name] vertices] 0] $corner]
}

proc vertex_latency {vertex corner} {
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} continue
    if {$scene ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# ---------------------------------------------------------------------------
# Top registers
# ---------------------------------------------------------------------------

# Late clock arrivals of every register outside the tiles, in ps
proc top_register_latencies {corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "ttag_tile"} continue
    set time [vertex_latency [lindex [$pin vertices] 0] $corner]
    if {$time ne ""} { lappend times $time }
  }
  return $times
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
