# ===========================================================================
# ttag_top.views.sdc : top constraints for its abstract timing views
# ===========================================================================

# No driving cell: write_timing_model would count its delay into every arc.
# scan_en stays free, so the views keep the scan arcs for shift mode.
create_clock -name clk      -period 891   [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc

# Scan enable, bounded by the shift period as in placement
set_max_delay 8000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
