# ===========================================================================
# ttag_top.flow.sdc : top constraints for placement and repair
# ===========================================================================

# Functional clocks with scan_en left free, so that the repair steps also
# see the shift paths. The functional and ring modes hold scan_en low by
# case analysis, and the shift mode times it.
create_clock -name clk      -period 891   [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source constraints/ttag_top.driver.sdc
source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc

# The shift mode times scan_en at the 10 ns test clock. At the functional
# period its setup is bounded by that mode's period less the 2 ns the
# tester keeps, and its hold is checked from the port budget's minimum as
# in the shift mode, so that the repair sees what sign-off times.
set_max_delay 8000 -from [get_ports scan_en]
