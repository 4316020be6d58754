# ===========================================================================
# centre_tiles.tcl : tile registers centred on the top registers' latency
# ===========================================================================

# Sourced by the tree stage once the tree is built. The tree builder aims
# each tile's clk pin at the top registers' latency less the view's longest
# internal insertion, so the tile's registers, whose insertion spans the
# view's shortest to its longest, arrive earlier than the top's on average.
# A buffer in front of a tile's clk pin delays them, one round at a time,
# until the middle of the tile's span lies within tile_centre_tolerance of
# the top registers' median at the slow corner.

source flow/top/latency.tcl

proc centre_tiles {} {
  global tile_views tile_centre_tolerance tile_centre_buffer tile_centre_rounds
  set block    [ord::get_db_block]
  set shortest [internal_insertion $tile_views/ttag_tile_slow.lib min]
  set longest  [internal_insertion $tile_views/ttag_tile_slow.lib max]
  set middle   [expr {($shortest + $longest) / 2.0}]
  set_propagated_clock [all_clocks]

  for {set round 0} {$round < $tile_centre_rounds} {incr round} {
    estimate_parasitics -placement
    # Arrivals are computed on demand, and the latency procs read them
    sta::worst_slack_cmd max
    set target [median [top_register_latencies slow]]
    set moved 0
    foreach index {0 1 2 3 4 5 6 7} {
      set pin_time [pin_latency u_tile$index/clk slow]
      if {$pin_time eq ""} { utl::error FLW 43 "no propagated clock at u_tile$index/clk" }
      set gap [expr {$target - $pin_time - $middle}]
      utl::info FLW 42 [format "round %d: u_tile%d registers centred %.1f ps before the top registers' median of %.1f ps" \
        $round $index $gap $target]
      if {$gap <= $tile_centre_tolerance} continue
      set term [[$block findInst u_tile$index] findITerm clk]
      lassign [$term getAvgXY] found x y
      insert_buffer -buffer_cell $tile_centre_buffer -load_pins [get_pins u_tile$index/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_tile${index}_$round -net_name clknet_tile${index}_$round
      foreach net [$block getNets] {
        if {[string match clknet_tile${index}_$round* [$net getName]]} { $net setSigType CLOCK }
      }
      incr moved
    }
    if {!$moved} break
    detailed_placement
    global_connect
  }
}

centre_tiles
