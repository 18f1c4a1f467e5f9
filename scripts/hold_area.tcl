# Area of the cells that the flow adds to meet hold and removal, against 8% of the standard-cell area.
# Run as: openroad -no_init -exit scripts/hold_area.tcl, with HOLD_ODB naming the database.
set limit_pct 8.0
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {[info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne ""} {
  puts "hold area: case $::env(HOLD_CASE)"
  source $::env(HOLD_CASE)
}

# Counted are the buffers that repair_timing -hold names hold<N>, whatever their cell, and every
# delay cell outside the clock tree, whatever its name: the reset delays of flow/route_pre.tcl
# (reset_test_delay_*, reset_branch_delay_*) and any other. The clock balance's clock_delay_*
# cells set skew, not hold, and are left out.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set delay_area 0.0
set hold_count 0
set delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match sg13g2_dlygate* [$master getName]] && ![string match clock_delay_* $name]} {
    set delay_area [expr {$delay_area + $area}]
    incr delay_count
  }
}
if {$cell_area <= 0} {
  puts "hold area: FAIL no standard cells in $::env(HOLD_ODB)"
  exit 1
}
set share [expr {100.0 * ($hold_area + $delay_area) / $cell_area}]
puts [format "hold area: %d hold buffers (%.0f um2) and %d delay cells (%.0f um2), %.2f%% of %.0f um2 of cells (limit %.0f%%)" \
  $hold_count $hold_area $delay_count $delay_area $share $cell_area $limit_pct]
if {$share > $limit_pct} {
  puts "hold area: FAIL"
  exit 1
}
puts "hold area: PASS"
