source [file join [file dirname [info script]] test_clocks.tcl]
source [file join [file dirname [info script]] test_budgets.tcl]

# scan_en falls before the capture edge and rises after it, so it is timed to every
# scan enable and clock gate test pin
set_input_delay {*}$test_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0.0 [get_ports scan_en]
