worst_setup_ps 0.086
total_negative_ps 0.000
net _011090_ 4.2
net return_eco_bit_0_d new
