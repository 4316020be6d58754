# ===========================================================================
# cts.tcl : top clock trees and post-tree timing repair
# ===========================================================================

source flow/top/settings.tcl

read_top_corners $backend_corners
read_db $build_dir/3_3_placed.odb
read_constraints $flow_sdc
set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block  [ord::get_db_block]
set report $build_dir/reports/4_cts.rpt
file delete $report

# ---------------------------------------------------------------------------
# SRAM clock pins off the macro tree
# ---------------------------------------------------------------------------

# The tree builder puts SRAMs and tiles on one macro tree and balances them
# to the tiles' pins. The SRAM pins are taken off before the tree is built
# and hung on the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master_name} continue
  set pin [$inst findITerm clk]
  lappend ram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# With TOP_CLOCK_HTREE=1, the trunk and H-tree of the plan, built by hand,
# with clk's sinks on its column taps and the SRAM strip's tap (htree.tcl)
source flow/top/htree.tcl
set clock_tree_nets {}
if {$top_clock_htree} {
  set taps [build_htree]
  detailed_placement
  global_connect
  set clock_tree_nets [htree_tree_nets $taps]
}

# The tiles' views carry their internal insertion delay, so the tree builder
# aims the tile pins earlier than the top's registers by that much
set cts_options {}
if {[llength $clock_tree_nets]} { lappend cts_options -clk_nets [join $clock_tree_nets " "] }
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets {*}$cts_options
global_connect

# Branches that drive many leaf buffers split among copies of their buffer,
# and far sinks of leaf nets moved to copies of their leaf buffer
source flow/top/split_branches.tcl
split_branches $branch_split_threshold $branch_split_size
split_far_sinks $leaf_sink_reach

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# A leaf net of the ungated tree: its driver is a tree buffer, and the path
# back to the root passes no clock gate
proc driver_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} { return [$pin getNet] }
  }
  return "NULL"
}

proc ungated_leaf {net root} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set upper [driver_input $inst]
    if {$upper eq "NULL"} { return 0 }
    if {[$upper getName] eq $root} { return 1 }
    set driver [$upper getFirstOutput]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  if {![string match clkbuf* [[$driver getInst] getName]]} continue
  set flops 0
  foreach pin [$net getITerms] {
    if {[string match SDF* [[[$pin getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops && [ungated_leaf $net clk]} { lappend leaves $net }
}
utl::info FLW 40 "[llength $leaves] ungated leaf nets of clk"

# Each SRAM gets a copy of the nearest leaf buffer, placed at the SRAM's
# pin. It is fed one level above that buffer's input, because the wire to
# the SRAM's channel would otherwise clock the SRAM after the registers that
# write it, and the SRAM needs about 50 ps of hold. That clocks it early,
# and balance_rams (balance_leaves.tcl) then delays it to a set lead before
# the registers.
set index 0
foreach {pin root} $ram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf [[$best getFirstOutput] getInst]
  set master [$leaf getMaster]
  set feed [driver_input $leaf]
  set upper [$feed getFirstOutput]
  if {$upper ne "NULL" && $upper ne "" && [string match clkbuf* [[$upper getInst] getName]]} {
    set feed [driver_input [$upper getInst]]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_ram_$index]
  set net [odb::dbNet_create $block clknet_ram_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $feed }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $pin connect $net
  $buffer setLocation [expr {int($x) + [ord::microns_to_dbu 1.0]}] [expr {int($y) - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 41 [format "%s/clk on %s, a copy of %s fed from %s, %.1f um away" \
    [[$pin getInst] getName] [$buffer getName] [$leaf getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Early leaves and macros delayed, then tile registers centred on the top's
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source flow/top/balance_leaves.tcl
balance_leaves slow tree {estimate_parasitics -placement}
balance_rams slow {estimate_parasitics -placement}
source flow/top/centre_tiles.tcl

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------

# Stitched by location, almost every hop crosses leaves, or gated and free
# branches, and needs a hold buffer
if {$scan_order_after_tree ne ""} {
  source flow/common/scan_stitch.tcl
  scan_stitch $scan_chains $scan_order_after_tree
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report
report_corner_slack $report tree
write_db $build_dir/4_1_tree.odb

# ---------------------------------------------------------------------------
# Port budgets from the tree
# ---------------------------------------------------------------------------

# The port delays now count from the register nearest the mean arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $report budgets

# ---------------------------------------------------------------------------
# Setup and hold repair at both corners
# ---------------------------------------------------------------------------

# Slew at a pin without a limit, such as a tile's input, goes unrepaired, so
# long nets are also cut by length
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
global_connect
estimate_parasitics -placement
report_corner_slack $report design

repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -repair_tns 100
global_connect
estimate_parasitics -placement
report_corner_slack $report setup

repair_hold -setup_margin $cts_setup_margin -max_buffer_percent 30
global_connect

detailed_placement
source flow/common/mirror.tcl
mirror_cells
check_legal

# ---------------------------------------------------------------------------
# Checks and timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_supplies 0
check_constraints $build_dir/reports/4_check_setup.rpt
report_clock_tree $report
report_clock_pin_slews $report 20
report_corner_slack $report repaired
report_stage_paths $report

write_db $build_dir/4_cts.odb
