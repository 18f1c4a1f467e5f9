# Hold at the test inputs other than rst_n, repaired on the shift mode's constraints before detailed routing. Every
# pad budget counts from the clock at its pin and the inputs' minimum delay is 0 ns, so in shift and
# capture, where the group clocks sample beat, spi_cs_n, spi_mosi, adc_sdo and rst_n, each input path
# must be slower than the clock tree to its registers. The flow's own constraints time these inputs on
# the functional clocks or not at all. Nothing after this hook times the design, so the shift
# constraints are read over the flow's.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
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
test_hold_report before

# rst_n reaches every reset pin in test mode through the reset stages' bypass, and a repair at those
# pins would slow the functional release as well, so the repair leaves it out.
set block [ord::get_db_block]

set repair_parasitics $::env(OBJECTS_DIR)/test_hold
file mkdir $repair_parasitics
estimate_parasitics -global_routing -spef_file $repair_parasitics/global_route.spef
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $repair_parasitics/global_route_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set_false_path -hold -from [get_ports rst_n]
repair_timing -hold -hold_margin 0.1 -verbose
unset_path_exceptions -hold -from [get_ports rst_n]

# Cells that kept their place and master are locked, so that only new cells move.
set locked {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"
            && [dict get $cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "test hold: $added cells added"
test_hold_report after
