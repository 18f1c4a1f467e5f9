# the multiplier's registers, held during global placement, move again from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_core.u_multiplier.*" [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "multiplier block: $released registers released"

# Long wires are buffered by length ahead of the stock repair. At the slow corner the fitted
# estimate (flow/parasitics.tcl) gives 0.20 fF/um, so 1 mm of wire carries 0.20 pF, which a 1x
# cell (0.3 pF limit) drives with a 1.25 ns edge, half the 2.5 ns slew limit, leaving the other
# half for the pins and for the route's detours.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -verbose
