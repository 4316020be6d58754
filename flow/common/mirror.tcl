# ===========================================================================
# mirror.tcl : cell mirroring in a fixed order
# ===========================================================================

# The tool's optimize_mirroring takes nets of equal length in the order of
# their addresses in memory, which change from run to run, and its greedy
# result changes with them. This pass makes the same moves by the same rule,
# but takes the nets by length and then by name.

proc mirror_net_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cell_length {inst} {
  set length 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    if {![info exists ::mirror_counted([$net getName])]} continue
    incr length [mirror_net_length $net]
  }
  return $length
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  array unset ::mirror_counted

  # Nets by length, then name
  set nets {}
  set total_before 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set length [mirror_net_length $net]
    incr total_before $length
    if {[llength [$net getITerms]] > 100} continue
    set ::mirror_counted([$net getName]) 1
    lappend nets [list $length [$net getName] $net]
  }
  set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]

  # Movable cells with a pin on the edge of a net's box
  set candidates {}
  foreach entry $nets {
    set net  [lindex $entry 2]
    set box  [$net getTermBBox]
    set xmin [$box xMin]
    set xmax [$box xMax]
    set ymin [$box yMin]
    set ymax [$box yMax]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$inst isCore] || [$inst isFixed]} continue
      lassign [$pin getAvgXY] found x y
      if {!$found} continue
      if {$x != $xmin && $x != $xmax && $y != $ymin && $y != $ymax} continue
      set name [$inst getName]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      lappend candidates $inst
    }
  }

  # Mirror about the cell's own axis, kept if no net grows in sum
  array set flipped {R0 MY MY R0 MX R180 R180 MX}
  set count 0
  foreach inst $candidates {
    set orient [$inst getOrient]
    if {![info exists flipped($orient)]} continue
    set before [mirror_cell_length $inst]
    $inst setLocationOrient $flipped($orient)
    if {[mirror_cell_length $inst] > $before} {
      $inst setLocationOrient $orient
    } else {
      incr count
    }
  }

  set total_after 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    incr total_after [mirror_net_length $net]
  }
  utl::info FLW 94 [format "Mirrored %d of %d cells, HPWL %.1f to %.1f um" \
    $count [llength $candidates] [ord::dbu_to_microns $total_before] \
    [ord::dbu_to_microns $total_after]]
}
