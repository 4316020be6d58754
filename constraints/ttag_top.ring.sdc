# ===========================================================================
# ttag_top.ring.sdc : ring load mode of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 891   [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan never shifts while the ring loads
set_case_analysis 0 [get_ports scan_en]

source constraints/ttag_top.driver.sdc
source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc
