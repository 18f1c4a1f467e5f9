# Every functional clock gate is cloned into leaf gates of at most eight registers each, placed
# at the centre of their registers, so that no register sits below a tree that starts at a gate.
# On record 015 the engine's stage gates drove up to 112 registers over 700 um and the tree
# builder put three buffer levels below each, which made them the latest sinks of the core clock.
# The clones share the gate's clock, enable and test enable, so the logic is unchanged.
namespace eval clock_gates {
  variable leaf_size 8
  variable clones 0
}

proc clock_gates::centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# groups of at most leaf_size loads, by halving along the longer side of their spread
proc clock_gates::groups_of {iterms} {
  variable leaf_size
  if {[llength $iterms] <= $leaf_size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list clock_gates::compare $axis] $iterms]
  # halves of whole leaves, so that no leaf is left nearly empty
  set leaves [expr {([llength $iterms] + $leaf_size - 1) / $leaf_size}]
  set cut [expr {($leaves / 2) * $leaf_size}]
  return [concat [groups_of [lrange $sorted 0 $cut-1]] [groups_of [lrange $sorted $cut end]]]
}

proc clock_gates::compare {axis a b} {
  return [expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}]
}

proc clock_gates::clone {gate} {
  variable clones
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [groups_of $loads]
  # the gate keeps the first group, each other group gets a clone on a net of its own
  foreach group [lrange $groups 1 end] {
    set name clock_gate_leaf_$clones
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation {*}[centre $group]
    $inst setPlacementStatus PLACED
    incr clones
  }
  $gate setLocation {*}[centre [lindex $groups 0]]
  return [llength $groups]
}

# functional gates only: the four shift-group gates stay at the root
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_core\.u_clocks\.g_group} [$inst getName]]} continue
  lappend gates $inst
}
if {[llength $gates] == 0} {
  error "clock gates: no functional gate found"
}
set leaves 0
foreach gate $gates {
  incr leaves [clock_gates::clone $gate]
}
global_connect
puts "clock gates: [llength $gates] functional gates into $leaves leaf gates of at most $clock_gates::leaf_size registers, $clock_gates::clones clones added"

# The enables now fan out to the clones.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
