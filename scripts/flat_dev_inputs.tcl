# ===========================================================================
# flat_dev_inputs.tcl : top netlist and wire estimate before routing
# ===========================================================================

source flow/top/settings.tcl

set database $::env(FLAT_DEV_DB)
set output   $::env(FLAT_DEV_DIR)
file mkdir $output

read_top_corners slow
read_db $database

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty view, so they are deleted from
# the database in memory before the netlist is written
set block [ord::get_db_block]
set removed 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match TAPCELL_* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $instance
    incr removed
  }
}
puts "Netlist: $removed fill, decap and tap cells left out"
write_verilog $output/ttag_top.v

# ---------------------------------------------------------------------------
# Parasitic estimate
# ---------------------------------------------------------------------------

set_layer_estimates $top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $output/ttag_top_estimate.spef
