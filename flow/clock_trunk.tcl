# Trunk and upper levels of the core clock, built here before the tree builder runs. A buffer
# at the pad's core-side pin drives the trunk to a buffer at the root, which drives the four
# group gates and the stagger counter. Each group gate drives a buffer beside it, that buffer a
# west and an east buffer, and each of those the buffers of its two quadrants, which take the
# gate's loads there. The tree builder builds from the quadrant buffers down. It leaves alone
# every net driven by a buffer that timing repair inserted, taking it for a tree already built,
# so the quadrant buffers are marked as netlist cells.
namespace eval clock_trunk {
  variable cell sg13g2_buf_16
  variable rule clock_double
  variable skipped {}
  variable long {}
  variable count 0
}

proc clock_trunk::centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_trunk::pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# A buffer on net at x, y (database units) that takes the given loads onto a net of its own.
proc clock_trunk::buffer {net iterms name x y} {
  variable cell
  variable count
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set inst [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [pin_names $iterms] \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $inst]
  [[$inst findITerm X] getNet] setSigType CLOCK
  incr count
  return $inst
}

proc clock_trunk::output {inst} {
  return [[$inst findITerm X] getNet]
}

proc clock_trunk::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row [expr {round(4.0 * [$block getDbUnitsPerMicron])}]

# trunk
set pad [$block findInst u_pad_clk_core]
set pad_pin [$pad findITerm p2c]
set pad_net [$pad_pin getNet]
set root [clock_trunk::buffer $pad_net [clock_trunk::loads $pad_net] clock_trunk_root $root_x [expr {$root_y - $row}]]
lappend clock_trunk::skipped [clock_trunk::output $root]
lassign [$pad_pin getAvgXY] found pin_x pin_y
set trunk [clock_trunk::buffer $pad_net [list [$root findITerm A]] clock_trunk_pad $pin_x [$core yMin]]
lappend clock_trunk::long [clock_trunk::output $trunk]

# group branches
foreach group {0 1 2 3} {
  set gate [$block findInst "u_core.u_clocks.g_group\\\[$group\\\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "clock trunk: no gate for group $group"
  }
  set net [[$gate findITerm GCLK] getNet]
  set quadrants {}
  set early 0
  foreach iterm [clock_trunk::loads $net] {
    # The test-mode inputs of the domain multiplexers stay on the group's root net. Below the
    # multiplexer the domain's own tree adds its insertion, so a tap at the leaves would put the
    # SPI, DAC, ADC and trace port B registers a whole tree late on the test clock.
    if {[string match "u_core.u_clocks.u_*_mux.u_cell" [[$iterm getInst] getName]]} {
      incr early
      continue
    }
    lassign [clock_trunk::centre [list $iterm]] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set level [expr {$y < $centre_y ? "south" : "north"}]
    dict lappend quadrants ${level}_$side $iterm
  }
  set halves {}
  dict for {quadrant iterms} $quadrants {
    lassign [clock_trunk::centre $iterms] x y
    set inst [clock_trunk::buffer $net $iterms clock_group${group}_$quadrant $x $y]
    $inst setSourceType NETLIST
    dict lappend halves [lindex [split $quadrant _] 1] [$inst findITerm A]
  }
  dict for {half iterms} $halves {
    lassign [clock_trunk::centre $iterms] x y
    set inst [clock_trunk::buffer $net $iterms clock_group${group}_$half $x $y]
    lappend clock_trunk::skipped [clock_trunk::output $inst]
    lappend clock_trunk::long [clock_trunk::output $inst]
  }
  set box [$gate getBBox]
  set inst [clock_trunk::buffer $net [clock_trunk::loads $net] clock_group${group}_root [$box xMax] [$box yMin]]
  lappend clock_trunk::skipped [clock_trunk::output $inst]
  lappend clock_trunk::long [clock_trunk::output $inst]
  puts [format "clock trunk: group %d %s, %d multiplexer inputs on the root net" $group \
    [join [lmap {quadrant iterms} $quadrants {string cat $quadrant " " [llength $iterms]}] ", "] $early]
}

# The long nets take twice the width and spacing on Metal4 and Metal5, where global route keeps
# the clock's upper nets, which halves their resistance.
create_ndr -name $clock_trunk::rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $clock_trunk::long {
  assign_ndr -ndr $clock_trunk::rule -net [$net getName]
}
set_cts_config -apply_ndr none -skip_nets [lmap net $clock_trunk::skipped {$net getName}]
puts [format "clock trunk: %d buffers, %d nets on the double-width rule, %d nets left to the tree builder's skip list" \
  $clock_trunk::count [llength $clock_trunk::long] [llength $clock_trunk::skipped]]
