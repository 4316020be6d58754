# ===========================================================================
# ttag_tile.shift.sdc : tile scan shift mode
# ===========================================================================

# The tester drives both clocks at 100 MHz
set clk_period      10000
set ring_clk_period 10000
source constraints/ttag_tile.clocks.sdc

# scan_en is left free and timed from its input delay in the port budgets,
# so its tree to every SE pin and clock-gate test enable is checked, setup
# and hold, at the test clock. With the case analysis gone, this mode also
# times capture at the test clock.

source constraints/ttag_tile.driver.sdc
source constraints/ttag_tile.ports.sdc
source constraints/ttag_tile.crossings.sdc
