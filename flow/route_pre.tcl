# Hold at the test inputs, repaired on the shift mode's constraints before detailed routing. Every
# pad budget counts from the clock at its pin and the inputs' minimum delay is 0 ns, so in shift and
# capture, where the group clocks sample beat, spi_cs_n, spi_mosi, adc_sdo and rst_n, each input path
# must be slower than the clock tree to its registers. The flow's own constraints time these inputs on
# the functional clocks or not at all. Nothing after this hook times the design, so the shift
# constraints are read over the flow's.
source $::env(FLOW_DIR)/incremental.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
# The flow's constraints stay loaded, and their exceptions on beat and rst_n, which are
# asynchronous in func mode, are taken off. Their bounds of one core cycle against the shift
# mode's input delay of 10 ns would leave every path from them short of setup, and the hold
# repair leaves such paths alone. Sign-off judges the functional bounds with the added delay.
unset_path_exceptions -from [get_ports {beat[*] rst_n}]
set_propagated_clock [all_clocks]
# Routed, the clock at the beat synchronizers came 0.32 ns later at the fast corner than this
# estimate had it (record 019, 0.086 ns here and -0.232 ns at sign-off), so the beat inputs are
# repaired to 0.35 ns more hold than their budget asks.
set_input_delay -clock clk_test -min -0.35 [get_ports {beat[*]}]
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
test_hold_report before

incremental::start $::env(OBJECTS_DIR)/test_hold
set_dont_use $::env(DONT_USE_CELLS)

# rst_n reaches every reset pin in test mode through the bypasses in the resets block and the
# reset stages. A repair at those pins would also slow the functional release from the stages, so
# rst_n is delayed once, by a chain of delay cells at the pad's core-side pin, until its removal
# checks pass. In func mode rst_n only asserts and feeds the synchronizers, whose bound of one core
# cycle leaves room for the chain. Twelve cells are the most it takes.
set block [ord::get_db_block]
set pad_pin [[$block findInst u_pad_rst_n] findITerm p2c]
lassign [$pad_pin getAvgXY] found pin_x pin_y
set units [expr {double([$block getDbUnitsPerMicron])}]
set delays 0
set removal [reset_slack min]
while {$removal < 0.1 && $delays < 12} {
  set net [$pad_pin getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] } else continue
  }]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins $loads \
    -location [list [expr {$pin_x / $units}] [expr {$pin_y / $units}]] \
    -buffer_name reset_test_delay_$delays -net_name reset_test_delay_${delays}_net
  incr delays
  set removal [reset_slack min]
}
puts [format "test hold: %d delay cells on rst_n, removal %.3f ns, setup from rst_n %.3f ns" $delays $removal \
  [reset_slack max]]

set_false_path -hold -from [get_ports rst_n]
repair_timing -hold -hold_margin 0.1 -verbose
unset_path_exceptions -hold -from [get_ports rst_n]

set added [incremental::finish]
puts "test hold: $added cells added"
test_hold_report after
