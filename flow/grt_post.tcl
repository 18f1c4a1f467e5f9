# Core clock balanced against global-route parasitics. Estimated at placement, the engine's
# branches read up to 0.9 ns earlier than after global route, too far off to balance on.
source $::env(FLOW_DIR)/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_balance::report clk_core slow

# The buffer insertion legalizes each new cell while incremental routing is on, and stops on a
# divide by zero unless the detailed placer has been set up in this session.
detailed_placement

# Delay chains ahead of early branches, repeated as the estimate settles. The target is the
# latest register's latency before the first pass, so that the chains close the spread that
# the skew limit bounds without adding to the insertion. It is not read again after each pass,
# or it would climb with every chain that overshoots.
set target [clock_balance::quantile clk_core slow 1.0]
foreach pass {1 2 3} {
  set added [clock_balance::pass clk_core slow $target]
  clock_balance::report clk_core slow
  if {$added == 0} break
}
foreach pass {1 2} {
  if {[clock_balance::trim clk_core slow $target] == 0} break
  clock_balance::report clk_core slow
}
clock_balance::report clk_core fast

# The SPI, DAC, ADC and trace port B registers take the core clock through their domain's
# multiplexer in shift, capture and BIST, with their own trees below it, and in record 023 they
# were both the earliest and the latest registers on the test clock (0.87 ns of skew at the slow
# corner). They are balanced to the same target with the multiplexers switched as in test mode.
# A chain at a multiplexer's group-clock input delays only the test clock. A chain below it
# delays the domain's own clock as well, whose pads are timed against it.
set multiplexed [get_pins {*u_clocks.u_trace_metric_mux.u_cell/S *u_clocks.u_trace_phase_mux.u_cell/S}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 $multiplexed
clock_balance::report clk_core slow
foreach pass {1 2 3} {
  set added [clock_balance::pass clk_core slow $target]
  clock_balance::report clk_core slow
  if {$added == 0} break
}
clock_balance::report clk_core fast
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 $multiplexed

# port budgets follow the balanced tree
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/grt_repair.tcl
write_guides $::env(RESULTS_DIR)/route.guide
