# The flow copies this file away from the project, so it finds the others through the environment.
source $::env(CONSTRAINTS_DIR)/functional_clocks.tcl

# test_mode is tied low on the board in functional operation
set_case_analysis 0 [get_ports test_mode]
# Outside BIST both trace read ports run on the SPI clock. Their selects change only while
# the port is deselected, so no clock switch is timed.
set_case_analysis 0 [get_pins {*u_clocks.u_trace_metric_mux.u_cell/S *u_clocks.u_trace_phase_mux.u_cell/S}]

source $::env(CONSTRAINTS_DIR)/functional_budgets.tcl

# scan_en stays free here, so that the flow repairs hold on the scan paths too. Its own
# timing to the scan enables is judged in capture mode, on the test clock.
# Its setup budget is capture mode's, 25 ns of the test clock less 10 ns of input delay, counted
# here against the core clock's 7.142 ns period.
set_input_delay -clock clk_core -max [expr {10.0 - (25.0 - 7.142)}] [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
