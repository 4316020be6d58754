# ===========================================================================
# ttag_top.driver.sdc : drivers on the top inputs
# ===========================================================================

# Kept apart from the port budgets because the timing views are written
# without it. A driving cell on the clock port would add its delay to every
# arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
