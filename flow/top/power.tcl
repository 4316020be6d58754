# ===========================================================================
# power.tcl : top power grid, M1 to M9
# ===========================================================================

source flow/top/settings.tcl

read_top_corners slow
read_db $build_dir/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows are cut at the macros before the grid is laid, as tapcell cuts
# them in the next stage (same halo and end cap, so that its own cut then
# finds nothing left to do). On whole rows the rails, their via stacks and
# the M5 straps ran on over the SRAMs and the tiles.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/top/grid.tcl
pdngen

# The bumps above M9 are the grid's terminals, so none are required here.
# On the M1 and M2 rails the check takes minutes a net, so it runs once.
check_supplies 0
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/2_2_power.odb
