source [file join [file dirname [info script]] functional_clocks.tcl]

# test_mode and scan_en are tied low on the board in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low as well
set_case_analysis 0 [get_ports scan_en]
# Outside BIST both trace read ports run on the SPI clock. Their selects change only while
# the port is deselected, so no clock switch is timed.
set_case_analysis 0 [get_pins {*u_clocks.u_trace_metric_mux.u_cell/S *u_clocks.u_trace_phase_mux.u_cell/S}]

source [file join [file dirname [info script]] functional_budgets.tcl]
