# ===========================================================================
# scan_en_held.sdc : shift mode with scan_en held, a bad input
# ===========================================================================

set_case_analysis 1 [get_ports scan_en]
