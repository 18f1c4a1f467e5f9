source $::env(FLOW_DIR)/clock_gates.tcl

# shift-group gates and stagger counter at the root, where the plan puts them: on the core's
# centre line, 36 um south of the engine shelf
set block [ord::get_db_block]
set core [$block getCoreArea]
set profile [$block findInst u_core.u_profile.u_macro]
if {$profile eq "NULL"} {
  error "clock root: no profile SRAM"
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {[[$profile getBBox] yMin] - round(36.0 * [$block getDbUnitsPerMicron])}]
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_clocks\.(g_group\\?\[\d\\?\]\.u_gate\.u_cell$|stagger\\?\[\d\\?\]\$_\S+$)} [$inst getName]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 6} {
  error "clock root: found [llength $root_cells] of the four group gates and two stagger flops"
}
set step [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set index 0
foreach inst $root_cells {
  $inst setLocation [expr {$root_x + ($index - 3) * $step}] $root_y
  $inst setPlacementStatus PLACED
  incr index
}
puts [format "clock root: %d cells at core x %.1f y %.1f" [llength $root_cells] \
  [expr {($root_x - [$core xMin]) / 1000.0}] [expr {($root_y - [$core yMin]) / 1000.0}]]
source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement

# The platform estimates clock wires at 2.5 ohm/um, several times a Metal4 wire, which would
# make the builder repeat the trunk far too often.
set_wire_rc -clock -layer Metal4
