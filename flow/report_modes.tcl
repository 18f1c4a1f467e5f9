source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

# one sign-off mode, both corners, placement parasitics and ideal clocks
set mode $::env(MODE)
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
estimate_parasitics -placement
puts [format "mode %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Paths by group and endpoint only: report_checks -from on an input that gates the clock never ends.
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 > $::env(REPORTS_DIR)/mode_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 > $::env(REPORTS_DIR)/mode_${mode}_hold.rpt
report_checks -path_delay max -group_path_count 30 -format end -slack_max 0 > $::env(REPORTS_DIR)/mode_${mode}_failing.rpt
