# ===========================================================================
# pin_access_probe.tcl : one tile edge of the top routed again on its own
# ===========================================================================

# A probe of the tile abstract's pin access, not a flow stage. The cut step
# keeps one tile and the cells in a window beside its spine edge of a
# global-routed top, and writes them as DEF. The route step reads that DEF
# with a given tile LEF, routes it globally and for one iteration in
# detail, and writes the router's markers. The eco_route and eco steps time
# an incremental detailed route: the first routes the cut for three
# iterations and saves it, the second puts a buffer before the sink of ten
# routed two-pin nets and routes again with the wires kept.
#
#   PROBE_STEP=cut   PROBE_DB=build/ttag_top/5_1_groute.odb PROBE_DIR=DIR \
#     openroad -exit scripts/pin_access_probe.tcl
#   PROBE_STEP=route PROBE_LEF=TILE.lef PROBE_DIR=DIR \
#     openroad -exit -threads 4 scripts/pin_access_probe.tcl
#   PROBE_STEP=eco_route, then PROBE_STEP=eco, with PROBE_LEF and PROBE_DIR
#     as for route (the ECO timing in the record was taken at -threads 3)
#
# The window (microns) and the tile default to u_tile1's south edge of the
# top's floorplan: PROBE_TILE and PROBE_WINDOW="XL YL XH YH" change them.

source flow/common/settings.tcl

set dir [file normalize $::env(PROBE_DIR)]
file mkdir $dir
set tile   u_tile1
set window {205 108 324 131}
if {[info exists ::env(PROBE_TILE)]}   { set tile $::env(PROBE_TILE) }
if {[info exists ::env(PROBE_WINDOW)]} { set window $::env(PROBE_WINDOW) }

if {$::env(PROBE_STEP) eq "cut"} {
  read_db $::env(PROBE_DB)
  set block [ord::get_db_block]
  lassign [lmap v $window {ord::microns_to_dbu $v}] x0 y0 x1 y1
  set kept 0
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $tile} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMin] < $x0 || [$box xMax] > $x1
        || [$box yMin] < $y0 || [$box yMax] > $y1} {
      odb::dbInst_destroy $inst
    } else {
      incr kept
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 90 "probe cut: $tile and $kept cells kept"
  write_def $dir/cut.def
} elseif {$::env(PROBE_STEP) eq "route"} {
  read_physical
  read_lef $::env(PROBE_LEF)
  read_def $dir/cut.def
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  detailed_route -output_drc $dir/drc.rpt -droute_end_iter 1 -verbose 1
} elseif {$::env(PROBE_STEP) eq "eco_route"} {
  read_physical
  read_lef $::env(PROBE_LEF)
  read_corners fast
  read_def $dir/cut.def
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  detailed_route -droute_end_iter 3 -verbose 1
  write_db $dir/routed.odb
} else {
  read_physical
  read_lef $::env(PROBE_LEF)
  read_corners fast
  read_db $dir/routed.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set block [ord::get_db_block]
  set picked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
      lappend picked $net
      if {[llength $picked] >= 10} break
    }
  }
  global_route -start_incremental
  set n 0
  foreach net $picked {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        insert_buffer -load_pins [get_pins [$iterm getName /]] -buffer_cell BUFx2_ASAP7_75t_L \
          -buffer_name ecohold$n -net_name ecohold_net$n
        incr n
      }
    }
  }
  utl::info FLW 91 "probe eco: $n buffers inserted"
  detailed_placement
  global_route -end_incremental
  set start [clock seconds]
  detailed_route -verbose 1
  utl::info FLW 92 "probe eco: incremental detailed route took [expr {[clock seconds] - $start}] s"
}
