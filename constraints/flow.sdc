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

# A lockup latch between two clock domains passes scan data only while scan_en is high, which
# needs test mode, where both domains run on the group 3 clock at the 25 ns test period. With
# scan_en free here the path would be timed between unrelated functional clocks, so the flow
# bounds it by the test period instead. Sign-off's func mode holds scan_en at 0 and times no such
# path, and its shift mode times it on the test clock.
set domain_lockups [get_pins -quiet scan_lockup_domain_*/Q]
if {[llength $domain_lockups]} {
  set_max_delay 25.0 -ignore_clock_latency -through $domain_lockups
}
