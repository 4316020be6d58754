# ===========================================================================
# balance_leaves.tcl : early leaves and macro clock pins delayed
# ===========================================================================

# Sourced by the tree stage after the branches are split. The tree builder
# balances its own model of the wires; on the routed fourth run the top
# registers ranged from 441.5 to 574.0 ps at SS, and the port registers lay
# up to 62.6 ps from their mean against 44.55 ps (top back-end record,
# section 4.19). A leaf can only be made later, so every leaf buffer whose
# registers arrive, on average, more than leaf_tolerance before a target
# gets a buffer in front of its input. The target is a high percentile of
# the leaves' arrivals before the first round, so that one late leaf does
# not pull the whole tree after it. A leaf gets a chain of as many buffers
# as its gap holds leaf_delay_step, at least one, and rounds repeat until
# no leaf moves. Leaves that also clock a clock gate are left alone, since
# a delay there moves the gate's whole tree.

source flow/top/latency.tcl

# Leaf buffers of the trees and the mean slow-corner arrival at their
# registers' clock pins, as a dict of leaf instance name to arrival in ps
proc leaf_arrivals {corner} {
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [[$inst cell] name]
    if {$cell eq "ttag_tile" || [string match fakeram* $cell]} continue
    set time [vertex_latency [lindex [$pin vertices] 0] $corner]
    if {$time eq ""} continue
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set driver ""
    set gate 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      set owner [sta::sta_to_db_inst [$other instance]]
      if {[$other is_driver]} { set driver [$owner getName] }
      if {[string match ICG* [[$owner getMaster] getName]]} { set gate 1 }
    }
    $pins finish
    # A leaf that also clocks a gate would move the gate's whole tree
    if {$gate || ![string match clkbuf* $driver]} continue
    dict lappend leaves $driver $time
  }
  set result [dict create]
  dict for {leaf times} $leaves {
    dict set result $leaf [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  }
  return $result
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc balance_leaves {corner tag estimate} {
  global leaf_tolerance leaf_percentile leaf_delay_buffer leaf_delay_step leaf_rounds
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $leaf_rounds} {incr round} {
    eval $estimate
    sta::worst_slack_cmd max
    set arrivals [leaf_arrivals $corner]
    set values [dict values $arrivals]
    # The target is set once, since delayed leaves would raise it, and kept
    # for balance_rams
    if {$round == 0} {
      set target [percentile $values $leaf_percentile]
      set ::leaf_target $target
    }
    utl::info FLW 46 [format "%s round %d: %d leaves from %.1f to %.1f ps, target %.1f ps" \
      $tag $round [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $target]
    set moved 0
    set buffers 0
    dict for {leaf time} $arrivals {
      set gap [expr {$target - $time}]
      if {$gap <= $leaf_tolerance} continue
      set inst [$block findInst $leaf]
      set input ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set input $term }
      }
      lassign [$input getAvgXY] found x y
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set chain [expr {max(1, int($gap / $leaf_delay_step))}]
      for {set link 0} {$link < $chain} {incr link} {
        set name clkdly_${tag}_${round}_${moved}_$link
        insert_buffer -buffer_cell $leaf_delay_buffer -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name clknet_$name
        incr buffers
      }
      incr moved
    }
    foreach net [$block getNets] {
      if {[string match clknet_clkdly_* [$net getName]]} { $net setSigType CLOCK }
    }
    utl::info FLW 47 "$tag round $round: $moved leaves delayed by $buffers buffers"
    incr added $moved
    if {!$moved} break
    detailed_placement
    global_connect
  }
  return $added
}

# ---------------------------------------------------------------------------
# Readout macros' clock pins
# ---------------------------------------------------------------------------

# Each macro's clock buffer (clkbuf_ram_*, cts.tcl) gets a chain of
# leaf_delay_buffer cells in front of its input when its pin arrives more
# than leaf_tolerance before ram_clock_lead ps ahead of the leaves' target,
# one buffer for each leaf_delay_step ps of that gap, rounded. Run after
# balance_leaves, whose target it reads.
proc balance_rams {corner estimate} {
  global leaf_tolerance leaf_delay_buffer leaf_delay_step ram_clock_lead ram_master_name
  set block [ord::get_db_block]
  eval $estimate
  sta::worst_slack_cmd max
  set aim [expr {$::leaf_target - $ram_clock_lead}]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master_name} continue
    set name [$inst getName]
    set time [pin_latency $name/clk $corner]
    if {$time eq ""} { utl::error FLW 52 "no propagated clock at $name/clk" }
    set gap [expr {$aim - $time}]
    set chain 0
    if {$gap > $leaf_tolerance} {
      set chain [expr {max(1, int(round($gap / $leaf_delay_step)))}]
      set driver [[[$inst findITerm clk] getNet] getFirstOutput]
      set buffer [$driver getInst]
      set input ""
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} { set input $term }
      }
      lassign [$input getAvgXY] found x y
      set pin [get_pins [$buffer getName]/[[$input getMTerm] getName]]
      for {set link 0} {$link < $chain} {incr link} {
        set label clkdly_[$buffer getName]_$link
        insert_buffer -buffer_cell $leaf_delay_buffer -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $label -net_name clknet_$label
        incr buffers
      }
    }
    utl::info FLW 51 [format "%s/clk at %.1f ps, aimed at %.1f ps: %d buffers" $name $time $aim $chain]
  }
  foreach net [$block getNets] {
    if {[string match clknet_clkdly_* [$net getName]]} { $net setSigType CLOCK }
  }
  if {$buffers} {
    detailed_placement
    global_connect
  }
  return $buffers
}
