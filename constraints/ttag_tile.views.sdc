# ===========================================================================
# ttag_tile.views.sdc : tile constraints for its abstract timing views
# ===========================================================================

# No driving cell: write_timing_model would count its delay into every arc.
# scan_en stays free, so the views keep the scan arcs for the top's shift
# mode.
set clk_period      891
set ring_clk_period 20000
source constraints/ttag_tile.clocks.sdc
source constraints/ttag_tile.ports.sdc
source constraints/ttag_tile.crossings.sdc

# scan_en has no exception here, so its setup and hold arcs are the
# registers' own checks against the clock pin, as the shift mode times them
