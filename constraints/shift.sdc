source [file join [file dirname [info script]] test_clocks.tcl]

# scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test_budgets.tcl]
