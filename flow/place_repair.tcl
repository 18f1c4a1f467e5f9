# test_mode is held at 0 in the flow's constraints, so a net that only test mode drives, such as
# rst_n's bypass into every reset stage, reads as a constant and the stock repair leaves it: after
# placement a sg13g2_nand2_1 drove the 30 datapath stages with a 7.9 ns edge. Electrical repair
# runs once more with test_mode free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
set_case_analysis 0 [get_ports test_mode]

# The stock repair can string dozens of rebuffer cells on a side path and then fail on it.
# Only where it ends short of the target are the chains of the smallest buffer taken out and
# setup repaired again by sizing alone. Where it meets timing its buffers stay: taken out of a
# placement that met setup, they left -0.62 ns after sizing.
estimate_parasitics -placement
set stock_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "place repair: setup WNS after the stock repair %.3f ns" $stock_slack]
if {$stock_slack < 0} {
  set chains {}
  foreach inst [get_cells -quiet rebuffer*] {
    if {[get_property $inst ref_name] eq "sg13g2_buf_1"} { lappend chains [get_full_name $inst] }
  }
  # remove_buffers with no names would strip every buffer, so it runs only on a list
  if {[llength $chains]} {
    remove_buffers {*}$chains
  }
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
  puts [format "place repair: setup WNS after the chains' removal %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# buffers added by repair join the supply nets
global_connect
