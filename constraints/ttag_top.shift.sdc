# ===========================================================================
# ttag_top.shift.sdc : scan shift mode of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clock ports at 100 MHz
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en is left free and timed from its input delay in the port budgets,
# so its tree to every SE pin, clock-gate test enable and tile pin is
# checked, setup and hold, at the test clock. With the case analysis gone,
# this mode also times capture at the test clock.

source constraints/ttag_top.driver.sdc
source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc
