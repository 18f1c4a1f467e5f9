# antenna diodes at the SRAMs
source $::env(FLOW_DIR)/macro_diodes.tcl
lassign [macro_diodes::add] inputs loads
global_connect
detailed_placement
check_placement
puts "macro diodes: $inputs beside SRAM inputs, $loads beside gates that SRAM outputs drive"

# Non-default rules other than the trunk's are taken off. With the tree builder's on about 300
# tree nets, global route ended its 30 rounds with an overflow of about 98,000, almost all of it
# on tree nets that it counted 200 times over on cells of no capacity.
set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[$rule getName] eq "clock_double"} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: non-default rule taken off $cleared nets, double-width rule kept on $kept trunk nets"

# The layer adjustments of flow/fastroute.tcl are read at the floorplan, where the placer's
# routability model uses them, and kept in the database. Global route itself takes less: with
# Metal2 at 0.5 and Metal3 at 0.35 it ended at an overflow of 818, most of it nets forced across
# the SRAMs, where detailed routing left about 330 Metal4 shorts. At the values below the
# overflow was 0 and the wire 6% shorter.
source $::env(FASTROUTE_TCL)
# Clock nets that clock no register, the trunk and the tree's upper levels, keep to Metal4 and
# Metal5, where the trunk's double-width rule applies.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# A small overflow left by global route goes to the detailed router, whose own checks count what
# stays. The stage's later incremental calls take the same allowance, else the first of them
# stops the stage on the overflow that the main call accepted.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}

# Routing blockages over the pad ring and everything outside it. With the I/O cells alone
# blocked, the router ran core nets, clock tree nets among them, around the ring's outside
# between the pads and the bond pads, several millimetres a net. Only the ring room between the
# core and the pads stays open, with each signal pad's 25 um toward the core, which holds its
# core-side pins (Metal2 from 22 um deep). Supply pads, fillers and corners are blocked whole.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keep [expr {round(25.0 * $dbu)}]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set west [$die xMin]
set east [$die xMax]
set south [$die yMin]
set north [$die yMax]
set ring {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} continue
  lappend ring $inst
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
    set east [expr {min($east, [$box xMin])}]
  } elseif {[$box yMax] <= [$core yMin] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
    set south [expr {max($south, [$box yMax])}]
  } elseif {[$box yMin] >= [$core yMax] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
    set north [expr {min($north, [$box yMin])}]
  }
}
set outside [list \
  [list [$die xMin] [$die yMin] [expr {$west - $keep}] [$die yMax]] \
  [list [expr {$east + $keep}] [$die yMin] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {$south - $keep}]] \
  [list [$die xMin] [expr {$north + $keep}] [$die xMax] [$die yMax]]]
set whole 0
foreach inst $ring {
  if {[regexp {^sg13g2_IOPad(In|Out|TriOut|InOut)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr whole
}
foreach rect $outside {
  foreach layer $layers {
    odb::dbObstruction_create $block $layer {*}$rect
  }
}
puts [format "global route: routing blocked outside x %.1f to %.1f, y %.1f to %.1f, and over %d supply pads, fillers and corners" \
  [expr {($west - $keep) / double($dbu)}] [expr {($east + $keep) / double($dbu)}] \
  [expr {($south - $keep) / double($dbu)}] [expr {($north + $keep) / double($dbu)}] $whole]

# Metal4 blockage over each SRAM. The macros leave Metal4 gaps between their upright supply
# pins, but 6 um supply bars cross every gap. Global route already counts no room there, and
# the blockage keeps the detailed router out of the gaps too.
set macro_layer [$tech findLayer Metal4]
set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $macro_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr covered
}
puts "global route: Metal4 blocked over $covered macros"
