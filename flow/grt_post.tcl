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

# port budgets follow the balanced tree
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/grt_repair.tcl
write_guides $::env(RESULTS_DIR)/route.guide
