# ===========================================================================
# write_abstract.tcl : block LEF and one Liberty view per corner
# ===========================================================================

# Run once per corner, because with several corners loaded every view gets
# the slow corner's clock-to-output. The slow session also writes the LEF.

source flow/common/settings.tcl

set design     $::env(ABSTRACT_DESIGN)
set corner     $::env(ABSTRACT_CORNER)
set database   $::env(ABSTRACT_DB)
set sdc        $::env(ABSTRACT_SDC)
set views      $::env(ABSTRACT_DIR)
set top_layer  $::env(ABSTRACT_TOP_LAYER)

read_corners $corner
# Macro views, for a top
if {[info exists ::env(ABSTRACT_LIBS)]} {
  foreach file $::env(ABSTRACT_LIBS) { read_liberty $file }
}
read_db $database

# A routed block is timed with its propagated tree and its extracted
# parasitics, so that the view carries its internal insertion delay
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
} else {
  read_constraints $sdc
  set_layer_estimates $top_layer
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  # The core is blocked on every routing layer up to the block's top one,
  # routed or not yet, so that the top crosses it only above. On the top
  # layer the supply straps stay clear, because they are the pins that the
  # top's vias land on.
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set tech    [ord::get_db_tech]
  set dbu     [$tech getDbUnitsPerMicron]
  set spacing [expr {round(0.064 * $dbu)}]

  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_layer} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }

  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] ne $top_layer} {
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
      continue
    }
    set bottom [$core yMin]
    foreach strap [lsort -integer -index 0 -unique $straps] {
      lassign $strap low high
      if {$low - $spacing > $bottom} {
        odb::dbObstruction_create $block $layer [$core xMin] $bottom [$core xMax] [expr {$low - $spacing}]
      }
      set bottom [expr {max($bottom, $high + $spacing)}]
    }
    if {$bottom < [$core yMax]} {
      odb::dbObstruction_create $block $layer [$core xMin] $bottom [$core xMax] [$core yMax]
    }
    break
  }

  # Cells would add every one of their shapes to the LEF, and the core
  # obstructions already cover them
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  # write_abstract_lef makes the wire pieces that continue each pin inward
  # obstructions too, which the top's router then reads as another net's
  # metal beside every pin: abstract_pins.py joins them to their pins
  set raw $views/${design}_obstructions.lef
  write_abstract_lef -bloat_factor 0 $raw
  set microns {}
  foreach coordinate [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    lappend microns [expr {double($coordinate) / $dbu}]
  }
  puts [exec python3 scripts/abstract_pins.py $raw $views/$design.lef --core {*}$microns]
  file delete $raw
}
