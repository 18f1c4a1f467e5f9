# Setup, recovery and hold repair on global-route parasitics, after the clock balance.
# Placement reads the changed nets short of their route, so a second round repairs again on the
# new route: in a trial, one round left -0.88 ns by its own count and -1.96 ns once the changed
# nets were routed.
source $::env(FLOW_DIR)/incremental.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# Data nets are held to a 0.6 ns edge at the slow corner, the SRAM inputs' limit there and the
# tightest input limit of the corner. Under the cells' own limit of about 2.5 ns a single gate
# such as a sg13g2_xnor2_1 drove 75 to 110 fF of wire with a 1.0 to 1.3 ns edge, and one or two
# such gates gave 0.6 to 1.7 ns of each path that missed on record 029's route. On the global
# route of commit 892bf3d, a round with this limit took setup from -0.876 ns on 26 endpoints to
# -0.572 ns on 8, with 1,196 buffers. The limit holds in the first round only: kept in all three, it
# strung four buffers on one multiplier net over the rounds of record 030, each round buffering the
# wire that the previous one had left, and 0.75 ns of the worst path lay in them. The later rounds
# keep the cells' own limits.
# A third round repairs only the electrical limits, on the route that the second one left: in the
# first run with the pin registers (record 018) a sg13g2_o21ai_1 drove 0.26 pF of rerouted wire with a
# 3.8 ns edge after the second round, 2.9 ns of the worst path.
foreach round {1 2 3} {
  incremental::start $::env(OBJECTS_DIR)/grt_repair
  if {$round == 1} {
    set_max_transition 0.6 [current_design]
  } else {
    set_max_transition 10.0 [current_design]
  }
  # test_mode is held at 0 in the flow's constraints, so a net that only test mode drives, such as
  # rst_n's bypass into every reset stage, reads as a constant. Placed, a sg13g2_nand2_1 drove the 30
  # datapath stages with a 7.9 ns edge. The electrical repair therefore runs with test_mode free.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
  set_case_analysis 0 [get_ports test_mode]

  # With two corners in one session the ADC clocks, generated from the core clock, get the slow
  # corner's latency at the fast corner too, which shows fast hold misses of up to 4 ns into
  # them that sign-off, a corner at a time, does not have. Their hold is left out of the repair,
  # and only there. Buffer removal is skipped, since the incremental route stopped on GRT-0703
  # at the first merged net.
  set_false_path -hold -to [get_clocks {adc_clk adc_sck}]
  # Neither round buffers. With buffering the second round took a trial on record 015's placement
  # from -3.90 to -6.36 ns, on a path through a new chain of 30 sg13g2_buf_1 (record 016), and on the
  # multiplier's change the first round strung 43 rebuffer cells in series on the engine's
  # piston_error path and 39 on the multiplier's product path, and left -5.08 ns once routed,
  # against -1.70 ns without. Taking the chains out again stopped the incremental route on
  # GRT-0013 in the same round and with a crash in the next. Long wires are still buffered by
  # the electrical repair above.
  if {$round == 1} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal \
      -sequence "sizeup,swap,clone,split" -verbose
  } elseif {$round == 2} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap" -verbose
  }
  repair_timing -hold -hold_margin 0.05 -verbose
  unset_path_exceptions -hold -to [get_clocks {adc_clk adc_sck}]

  set added [incremental::finish]
  puts [format "timing repair: round %d, %d cells added, setup %.3f ns, hold %.3f ns, %d setup and %d hold endpoints missing" \
    $round $added [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
