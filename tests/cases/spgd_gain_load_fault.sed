s/assign gain_load = last_minus_sweep & at_gain_load;/assign gain_load = last_minus_sweep | at_gain_load;/
