# ===========================================================================
# ttag_top.views.sdc : top constraints for its abstract timing views
# ===========================================================================

# No driving cell: write_timing_model would count its delay into every arc.
# scan_en stays free, so the views keep the scan arcs for shift mode.
create_clock -name clk      -period 891   [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

source constraints/ttag_top.ports.sdc
source constraints/ttag_top.paths.sdc

# scan_en has no exception here, so its setup and hold arcs are the
# registers' own checks against the clock pin, as the shift mode times them
