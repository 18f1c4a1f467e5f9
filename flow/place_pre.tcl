# The bus channel between the engine shelf and the trace pair east of it carries the engine
# band's east mouth, the south cluster's buses, the gradient block's and the host logic's way
# south and the trace channel's traffic. Filled with logic to the placement density, its mouths
# overflowed the vertical layers after the clock tree, so the placer is held to a lower density
# there, from 60 um south of the shelf to 60 um north of it.
set block [ord::get_db_block]
set shelf {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_(profile|loop_state)\.} [$inst getName]]} {
    lappend shelf [$inst getBBox]
  } else {
    lappend others [$inst getBBox]
  }
}
if {[llength $shelf] != 2} {
  error "bus channel: found [llength $shelf] shelf macros"
}
set dbu [$block getDbUnitsPerMicron]
set x0 [tcl::mathfunc::max {*}[lmap box $shelf {$box xMax}]]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $shelf {$box yMin}]] - 60 * $dbu}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $shelf {$box yMax}]] + 60 * $dbu}]

# the channel ends at the nearest macro east of the shelf beside it
set east {}
foreach box $others {
  if {[$box xMin] >= $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    lappend east [$box xMin]
  }
}
if {![llength $east]} {
  error "bus channel: no macro east of the shelf"
}
set x1 [tcl::mathfunc::min {*}$east]
set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$channel setMaxDensity 30.0
puts [format "bus channel: placement density at most 30%% from x %.1f to %.1f, y %.1f to %.1f" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
