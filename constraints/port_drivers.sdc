# every input is driven by a mid-size buffer, clock ports too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
