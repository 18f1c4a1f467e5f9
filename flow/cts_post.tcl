# Root buffers next to their clock gate. A clock gate comes in one drive strength, and the tree
# builder puts the root buffers of a gated tree at the centre of its registers, up to a millimetre
# away. Routed, a gate took 1.6 ns and a 1.8 ns slew over that wire, twice on the engine's paths.
# Moved next to the gate, a sg13g2_buf_16 drives the long wire instead.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set box [$gate getBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    $load setLocation [$box xMax] [$box yMin]
    $load setPlacementStatus PLACED
    incr moved
  }
}
puts "clock gates: $moved root buffers moved next to their gate"
detailed_placement

# Port budgets follow the built tree, so the constraints are read again, then setup and hold
# are repaired as the stock step would have.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
