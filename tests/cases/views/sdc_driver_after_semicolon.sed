# A driving cell follows another command on the same line.
# expect: a driver is left in the model SDC
s/^set_load 4 \[all_outputs\]$/set_load 4 [all_outputs]; set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports rst_n]/
