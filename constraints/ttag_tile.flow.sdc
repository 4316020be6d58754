# ===========================================================================
# ttag_tile.flow.sdc : tile constraints for placement and repair
# ===========================================================================

# Functional clocks with scan_en left free, so that the repair steps also
# see the shift paths. The functional and ring modes hold scan_en low by
# case analysis, and the shift mode times it.
set clk_period      891
set ring_clk_period 20000
source constraints/ttag_tile.clocks.sdc
source constraints/ttag_tile.driver.sdc
source constraints/ttag_tile.ports.sdc
source constraints/ttag_tile.crossings.sdc

# Scan enable
# scan_en changes only between shift and capture, with both clocks at the
# 10 ns shift period. Its paths to the flops of either clock are therefore
# bounded by the tile's 40% of that period for setup. Hold is checked from
# the port budget's minimum, as in the shift mode, so that the repair sees
# what sign-off times.
set_max_delay [expr {0.4 * 10000}] -from [get_ports scan_en]
