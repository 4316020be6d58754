# ===========================================================================
# ttag_top.flow.sdc : top constraints for placement and repair
# ===========================================================================

# Functional clocks with scan_en left free, so that the repair steps also
# see the shift paths. The sign-off modes hold scan_en by case analysis.
create_clock -name clk      -period 891   [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source constraints/ttag_top.driver.sdc
source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc

# Every sign-off mode holds scan_en constant, so its own paths are never
# timed there. The flow leaves it free only so that both the functional and
# the shift inputs of the scan flops are timed. Its paths get a loose bound
# rather than a false path, so that check_setup still sees every scan enable
# pin constrained, and no hold check, which would pad the enable's tree by
# the whole clock latency.
set_max_delay 8000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
