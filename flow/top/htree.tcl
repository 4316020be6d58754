# ===========================================================================
# htree.tcl : the top's clock trunk and two-level H-tree to the column taps
# ===========================================================================

# Sourced by the tree stage before the tree builder runs. The clock enters
# at the southwest corner, and a trunk of repeaters runs north up the first
# SRAM channel to the spine's centre line, then east along it to the spine's
# centre. From there a two-level H-tree reaches one tap at the centre of
# each tile column (Minicoy-TTAG Architecture, section 9). Every sink of clk
# moves to the tap of its column: the two tiles' clk pins, the spine
# registers and the clock gates. Sinks west of the first column, in the
# SRAM strip, get a fifth tap on the first branch. The tree builder then builds
# the tree below each tap. The plan's rule for the trunk and H-tree nets is
# double width and double spacing on M6 and M7; they carry triple width and
# double spacing, for the reason below.
#
# The router takes one layer range for every net of the tree above its
# leaves and none for a single net, since it types each net of the timer's
# clock network as a clock net when it starts. Held to M6 and M7, those
# nets left global route in overflow after 30 iterations in two attempts;
# at M4 to M7 it ran the trunk and H-tree nets on M4 and M5, where the
# top's registers arrived at 621.6 to 692.9 ps at SS against the 590 ps
# limit (top back-end record, section 4.23). The global-route stage
# therefore lifts the trunk and branch nets' segments to M6 and M7
# (scripts/htree_segments.py), and the finish stage checks their routed
# layers (scripts/htree_layers.py). So routed in the ninth run, the
# registers met the limits, but the sign-off run failed drc on the double
# width, which the deck forbids on M6 and M7 where a wire turns (M6.W.3,
# M7.W.3), and electrical on one slew (section 4.25). The rule is now of
# triple width (96 nm, an odd multiple of the minimum) and double spacing;
# the global-route stage takes a larger slew margin and a port setup margin
# with the H-tree. So built, the tenth run passed sign-off (section 4.26),
# and the H-tree is the default.

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set htree_buffer   BUFx16f_ASAP7_75t_L
# Longest wire between two repeaters of the trunk, in um
set htree_repeat   150.0
set htree_ndr      htree_3w2s

# The trunk and H-tree are built by default, as in the tenth run, whose
# layout is signed off (section 4.26); TOP_CLOCK_HTREE=0 leaves the whole
# tree to the tree builder, as in the seventh run, also signed off
set top_clock_htree 1
if {[info exists ::env(TOP_CLOCK_HTREE)]} { set top_clock_htree $::env(TOP_CLOCK_HTREE) }

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc htree_um {dbu} { return [ord::dbu_to_microns $dbu] }

# Column centres from the tiles' clk pins, and the spine's centre line
# between the two tile rows
proc htree_geometry {} {
  set block [ord::get_db_block]
  set columns {}
  set north_y0 1e12
  set south_y1 -1e12
  foreach index {0 1 2 3} {
    set north [$block findInst u_tile$index]
    set south [$block findInst u_tile[expr {$index + 4}]]
    if {$north eq "NULL" || $south eq "NULL"} {
      utl::error FLW 70 "tile column $index has no u_tile$index or u_tile[expr {$index + 4}]"
    }
    lassign [[$north findITerm clk] getAvgXY] found x y
    if {!$found} { utl::error FLW 71 "u_tile$index/clk has no location" }
    lappend columns [htree_um $x]
    set north_y0 [expr {min($north_y0, [htree_um [[$north getBBox] yMin]])}]
    set south_y1 [expr {max($south_y1, [htree_um [[$south getBBox] yMax]])}]
  }
  if {$north_y0 <= $south_y1} { utl::error FLW 72 "the tile rows leave no spine" }
  return [list $columns [expr {($north_y0 + $south_y1) / 2.0}]]
}

# ---------------------------------------------------------------------------
# Buffers and nets
# ---------------------------------------------------------------------------

# A buffer of the tree, centred on x y (um), driving a new clock net
proc htree_buffer {name x y input} {
  global htree_buffer
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $htree_buffer]
  if {$master eq "NULL"} { utl::error FLW 73 "no master $htree_buffer" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { utl::error FLW 74 "instance $name exists already" }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]}  { $term connect $input }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  set x0 [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set y0 [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  return $net
}

# ---------------------------------------------------------------------------
# The trunk and the H-tree
# ---------------------------------------------------------------------------

# Returns the tap nets: the four columns' west to east, then the SRAM
# strip's
proc build_htree {} {
  global htree_repeat htree_ndr
  set block [ord::get_db_block]
  set root  [$block findNet clk]
  set port  [$block findBTerm clk]
  if {$root eq "NULL" || $port eq "NULL"} { utl::error FLW 75 "no clk port or net" }
  lassign [htree_geometry] columns spine_y
  if {[llength $columns] != 4} { utl::error FLW 76 "expected 4 tile columns" }

  # Sinks of clk, taken off before the trunk drives it
  set sinks [$root getITerms]
  foreach sink $sinks { $sink disconnect }

  # Root buffer at the port, just inside the core
  set pin  [$port getBBox]
  set core [$block getCoreArea]
  set x_port [htree_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y_root [expr {[htree_um [$core yMin]] + 1.0}]
  set net [htree_buffer clkbuf_htree_root $x_port $y_root $root]

  # North up the channel to the spine's centre line, then east along it,
  # a repeater at the corner and at most htree_repeat um apart after it
  set x_centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
  set net [htree_buffer clkbuf_htree_trunk0 $x_port $spine_y $net]
  set x $x_port
  set index 1
  while {$x_centre - $x > $htree_repeat} {
    set x [expr {$x + $htree_repeat}]
    set net [htree_buffer clkbuf_htree_trunk$index $x $spine_y $net]
    incr index
  }
  set centre [htree_buffer clkbuf_htree_centre $x_centre $spine_y $net]

  # First level: the middle of each column pair. Second level: the taps.
  set taps {}
  set branches {}
  foreach half {0 1} {
    set west [lindex $columns [expr {2 * $half}]]
    set east [lindex $columns [expr {2 * $half + 1}]]
    set branch [htree_buffer clkbuf_htree_branch$half [expr {($west + $east) / 2.0}] $spine_y $centre]
    lappend branches $branch
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      lappend taps [htree_buffer clkbuf_htree_tap$column [lindex $columns $column] $spine_y $branch]
    }
  }

  # Each sink to its column's tap, by the column boundaries half-way
  # between the taps. The SRAM strip west of the first tile column holds
  # most of the top's registers; its sinks get a tap of their own on the
  # first branch, level with the column taps, at their centre.
  set west_edge [htree_um [[[$block findInst u_tile0] getBBox] xMin]]
  set groups {{} {} {} {} {}}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set x [htree_um $x]
    if {$x < $west_edge} {
      set column 4
    } else {
      set column 0
      foreach boundary [list \
          [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
          [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}] \
          [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]] {
        if {$x > $boundary} { incr column }
      }
    }
    lset groups $column [concat [lindex $groups $column] [list $sink]]
  }
  if {[llength [lindex $groups 4]]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [lindex $groups 4] {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + [htree_um $x]}]
      set sum_y [expr {$sum_y + [htree_um $y]}]
    }
    set count [llength [lindex $groups 4]]
    lappend taps [htree_buffer clkbuf_htree_tapw [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $branches 0]]
  }
  foreach column {0 1 2 3 4} tap $taps {
    if {$tap eq ""} continue
    foreach sink [lindex $groups $column] { $sink connect $tap }
    set driver [[$tap getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    utl::info FLW 77 [format "%s at %.1f %.1f um: %d sinks" [$driver getName] \
      [htree_um $x] [htree_um $y] [llength [lindex $groups $column]]]
  }

  # The trunk and H-tree nets under the rule: triple width, since the deck
# forbids an even multiple of the minimum width on M6 and M7, and double
# spacing
  create_ndr -name $htree_ndr -width {M6:M7 *3} -spacing {M6:M7 *2}
  set trunk 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    if {![string match clkbuf_htree_* [[$driver getInst] getName]]} continue
    if {[lsearch -exact $taps $net] >= 0} continue
    assign_ndr -ndr $htree_ndr -net [$net getName]
    incr trunk
  }
  utl::info FLW 78 "$trunk trunk and H-tree nets under $htree_ndr"
  return $taps
}

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

# Given a list of nets, the tree builder builds below those nets only, and a
# net behind a clock gate gets a tree only if it is listed: the taps, the
# clock gates' outputs below them, and ring_clk with its own gates. Without
# the list it starts again from the port and buffers the trunk's nets as
# trees of their own: at the tree stage of a trial on the seventh run's
# placement, the top registers' median clock arrival at SS was then 690 ps,
# against 586 ps with it.
proc htree_tree_nets {taps} {
  set block [ord::get_db_block]
  set ring  [$block findNet ring_clk]
  if {$ring eq "NULL"} { utl::error FLW 79 "no ring_clk net" }
  set roots [concat $taps [list $ring]]
  set nets  $roots
  foreach net $roots {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  utl::info FLW 80 "[llength $nets] nets for the tree builder"
  return [lmap net $nets {$net getName}]
}
