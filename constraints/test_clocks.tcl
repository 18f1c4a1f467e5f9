# clocks
create_clock -name clk_test -period 25.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# In test mode the dac, spi and adc domains run on the group 3 clock, so no other clock is defined.
set_case_analysis 1 [get_ports test_mode]

# In test mode each trace port B clock select is forced to 1, so port B shifts in group 2 with its macro.
set_case_analysis 1 [get_pins {*u_clocks.u_trace_metric_mux.u_cell/S *u_clocks.u_trace_phase_mux.u_cell/S}]
