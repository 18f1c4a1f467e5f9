# Hold at the test inputs, repaired on the shift mode's constraints before detailed routing. Every
# pad budget counts from the clock at its pin and the inputs' minimum delay is 0 ns, so in shift and
# capture, where the group clocks sample beat, spi_cs_n, spi_mosi, adc_sdo and rst_n, each input path
# must be slower than the clock tree to its registers. The flow's own constraints time these inputs on
# the functional clocks or not at all. Nothing after this hook times the design, so the shift
# constraints are read over the flow's.
source $::env(FLOW_DIR)/incremental.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

proc test_hold_report {state} {
  foreach corner $::env(CORNERS) {
    set worst none
    set least ""
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -sort_by_slack -group_path_count 1 \
                    -corner $corner] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$least eq "" || $slack < $least} {
        set least $slack
        set worst [format "%.3f ns into %s" $slack [get_full_name [$path pin]]]
      }
    }
    puts "test hold: $state $corner worst at the inputs $worst"
  }
}

# worst slack from rst_n, removal or the functional bound
proc reset_slack {delay} {
  set least ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -from [get_ports rst_n] -path_delay $delay -group_path_count 1 \
                    -corner $corner] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  if {$least eq ""} {
    error "test hold: no $delay path from rst_n"
  }
  return $least
}
# The functional bound from rst_n, one core cycle to every reset pin, read on the flow's
# constraints before the shift constraints replace them.
set functional_start [reset_slack max]

read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
# The flow's constraints stay loaded, and their exceptions on beat and rst_n, which are
# asynchronous in func mode, are taken off. Their bounds of one core cycle against the shift
# mode's input delay of 10 ns would leave every path from them short of setup, and the hold
# repair leaves such paths alone. Sign-off judges the functional bounds with the added delay.
unset_path_exceptions -from [get_ports {beat[*] rst_n}]
set_propagated_clock [all_clocks]
# Routed, the clock at the beat synchronizers came later at the fast corner than this estimate had
# it, by 0.32 ns in record 019 and by at least 0.45 ns in the routed trial of this hook on record
# 021's global route (repaired to 0.35 ns, -0.10 ns at sign-off). The beat inputs are therefore
# repaired to 0.55 ns more hold than their budget asks.
set_input_delay -clock clk_test -min -0.55 [get_ports {beat[*]}]

test_hold_report before

incremental::start $::env(OBJECTS_DIR)/test_hold
set_dont_use $::env(DONT_USE_CELLS)

# rst_n reaches every reset pin in test mode through the bypasses in the resets block and the
# reset stages. A repair at those pins would also slow the functional release from the stages, so
# rst_n is delayed first by a chain of delay cells at the pad's core-side pin. The chain delays the
# functional paths from rst_n as much, and record 021's eleven cells took the bound of one core
# cycle into the SPI front end to -4.27 ns once extracted. The chain therefore stops while the
# functional bound keeps a margin, counted from the fall of the shift setup slack from rst_n,
# which the chain lowers by the same delay.
set block [ord::get_db_block]
set pad_pin [[$block findInst u_pad_rst_n] findITerm p2c]
lassign [$pad_pin getAvgXY] found pin_x pin_y
set units [expr {double([$block getDbUnitsPerMicron])}]
set functional_margin 1.0
set step 0.7
set delays 0
set removal [reset_slack min]
set shift_start [reset_slack max]
set functional $functional_start
while {$removal < 0.1 && $delays < 12 && $functional - $step >= $functional_margin} {
  set net [$pad_pin getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] } else continue
  }]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins $loads \
    -location [list [expr {$pin_x / $units}] [expr {$pin_y / $units}]] \
    -buffer_name reset_test_delay_$delays -net_name reset_test_delay_${delays}_net
  incr delays
  set removal [reset_slack min]
  set shift [reset_slack max]
  set step [expr {max($step, ($shift_start - $shift) - ($functional_start - $functional))}]
  set functional [expr {$functional_start - ($shift_start - $shift)}]
}
puts [format "test hold: %d delay cells on rst_n, removal %.3f ns, functional bound %.3f ns before and %.3f ns after" \
  $delays $removal $functional_start $functional]

# Reset pins whose removal still misses get delay cells of their own, shared by the pins of one net,
# so that only their branch of the reset tree slows. A branch takes no more cells once its latest
# pin would leave the functional bound less than the margin. The bound is set again for this, as
# the functional constraints state it, from the pad with no input delay, and read with test_mode
# low, where the bypasses pass no rst_n path. A branch that rst_n reaches only through a bypass has
# no functional bound. The shift constraints' values are put back after.
proc functional_rooms {nets} {
  set rooms {}
  set_case_analysis 0 [get_ports test_mode]
  dict for {net pins} $nets {
    set least 1e9
    foreach pin $pins {
      foreach path [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay max -group_path_count 1 \
                      -corner slow] {
        set least [expr {min($least, [sta::time_sta_ui [$path slack]])}]
      }
    }
    dict set rooms $net $least
  }
  set_case_analysis 1 [get_ports test_mode]
  return $rooms
}
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_input_delay -clock clk_test -max 0.0 [get_ports rst_n]
set branch_step 0.7
set branch_cells 0
set held {}
# Record 023's sign-off read -0.155 ns of removal on the DAC FIFO's reset synchronizers, whose
# branch this estimate had left alone at 0.1 ns or more, so the branches are repaired to 0.35 ns.
set branch_target 0.35
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  set nets {}
  foreach path [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $branch_target] {
    set pin [$path pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $held $net]} continue
    dict lappend nets $net $pin
  }
  if {![dict size $nets]} break
  set rooms [functional_rooms $nets]
  dict for {net pins} $nets {
    if {[dict get $rooms $net] - $branch_step < $functional_margin} {
      dict set held $net [llength $pins]
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
      -load_pins [lsort -unique [lmap pin $pins {get_full_name $pin}]] \
      -buffer_name reset_branch_delay_$branch_cells -net_name reset_branch_delay_${branch_cells}_net
    incr branch_cells
  }
}
puts [format "test hold: %d delay cells on reset branches, %d branches held by the functional bound, removal %.3f ns" \
  $branch_cells [dict size $held] [reset_slack min]]
unset_path_exceptions -setup -from [get_ports rst_n]
set_input_delay -clock clk_test -max 10.0 [get_ports rst_n]

# The beat inputs keep their functional bound as the setup check of the hold repair, read from the
# pad with no input delay, so that their delay cells leave it 0.1 ns. The same trial missed hold on
# beat[8] by 0.10 ns while the bound on beat[0] had only 0.12 ns left.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {beat[*]}]
set_input_delay -clock clk_test -max 0.0 [get_ports {beat[*]}]
set_false_path -hold -from [get_ports rst_n]
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -verbose
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -setup -from [get_ports {beat[*]}]
set_input_delay -clock clk_test -max 10.0 [get_ports {beat[*]}]

# diodes again on SRAM nets that a repair has split from theirs
source $::env(FLOW_DIR)/macro_diodes.tcl
lassign [macro_diodes::add] inputs loads
puts "macro diodes: $inputs added beside SRAM inputs, $loads beside gates that SRAM outputs drive"

set added [incremental::finish]
puts "test hold: $added cells added"
test_hold_report after
