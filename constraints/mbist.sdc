source [file join [file dirname [info script]] functional_clocks.tcl]

# test_mode and scan_en are tied low on the board while the memories are tested
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low as well
set_case_analysis 0 [get_ports scan_en]
# Under BIST both trace read ports run on the core clock, so the port B read into the
# comparator is timed at 140 MHz.
set_case_analysis 1 [get_pins {*u_clocks.u_trace_metric_mux.u_cell/S *u_clocks.u_trace_phase_mux.u_cell/S}]
# every macro takes its BIST inputs for the whole run
set_case_analysis 1 [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}]

source [file join [file dirname [info script]] functional_budgets.tcl]
