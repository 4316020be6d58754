# ===========================================================================
# settings.tcl : tile floorplan, pin and scan settings
# ===========================================================================

set design            ttag_tile
set build_dir         build/ttag_tile
set netlist           build/ttag_tile/1_synth.v
set flow_sdc          constraints/ttag_tile.flow.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set core_utilization  0.58
set core_aspect       1.6
set core_margin       1.08

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Sides as the north-row tile sees them, placed R0
set spine_edge        south
set ring_in_edge      west
set ring_out_edge     east
set spine_pin_layer   M5
set side_pin_layer    M4

# West to east along the spine edge
set spine_pin_order {
  trip_valid trip_first trip_index trip_jet0 trip_jet1 trip_jet2
  rst_n cfg_ready scan_en scan_in scan_out
  clk
  ring_clk ring_rst_n ring_en
  cand_valid cand_data
}

# ---------------------------------------------------------------------------
# Power and routing
# ---------------------------------------------------------------------------

set top_routing_layer M6
set supply_pin_layer  M6
set tap_distance      25

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chain index by clock port
set scan_chains {clk 0 ring_clk 1}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set place_density     0.70
set setup_margin      0

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every switching port must meet a buffer of its own. Hold repair buffers
# most inputs, but ring_en drives a gate directly and two outputs share
# their net with internal gates. Returns the nets that were changed.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength [lsearch -all -inline -not $loads BUF*]]} {
      lappend unbuffered [$bterm getName]
    }
  }
  puts "Ports without a buffer: $unbuffered"

  set changed {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach port $unbuffered {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set name port_buffer_[regsub -all {\W} $port _]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] -buffer_name $name
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins [get_ports $port] \
        -location [list $x $y] -buffer_name $name
    }
    lappend changed [$net getName]
  }
  return $changed
}
