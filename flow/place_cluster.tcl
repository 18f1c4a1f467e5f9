# The multiplier's registers are held in a block at the engine band's east end during global
# placement and released before the repair. Placed freely, they spread over about 400 by 500 um
# across the bus channel, whose lower density pulled the carry-save tree apart, and its single
# gates drove 30 to 100 fF (record 032). The product column faces west to the engine, the operand
# columns east, and the second register stands between them, each column in bit order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shelf {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(profile|loop_state)\.} [$inst getName]]} {
    lappend shelf [$inst getBBox]
  }
}
if {[llength $shelf] != 2} {
  error "multiplier block: found [llength $shelf] shelf macros"
}
set south [tcl::mathfunc::min {*}[lmap box $shelf {$box yMax}]]
set north [tcl::mathfunc::max {*}[lmap box $shelf {$box yMin}]]
set east [tcl::mathfunc::min {*}[lmap box $shelf {$box xMax}]]
set height [expr {220 * $dbu}]
set width [expr {190 * $dbu}]
set y0 [expr {($south + $north - $height) / 2}]
set x0 [expr {$east - 10 * $dbu - $width}]

# registers by column, in bit order
proc bit_order {a b} {
  regexp {\[(\d+)} $a -> i
  regexp {\[(\d+)} $b -> j
  if {$i != $j} { return [expr {$i - $j}] }
  return [string compare $a $b]
}
set columns {product {} partial_sum {} partial_carry {} partial_negative {} multiplicand {} digit {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach group [dict keys $columns] {
    if {[string match "u_core.u_multiplier.${group}*" $name]} {
      dict lappend columns $group $inst
    }
  }
}

# rows inside the block
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set y [lindex $origin 1]
  if {$y >= $y0 && $y + 3.78 * $dbu <= $y0 + $height && [$row getDirection] eq "HORIZONTAL"} {
    lappend rows [list $y [$row getOrient] [lindex $origin 0] [[$row getSite] getWidth]]
  }
}
set rows [lsort -unique -integer -index 0 $rows]
set row_count [llength $rows]

set flop [expr {17 * $dbu}]
set offsets [dict create product 0 partial_sum [expr {$width / 2 - $flop}] \
  partial_carry [expr {$width / 2}] partial_negative [expr {$width / 2 + $flop}] \
  multiplicand [expr {$width - 2 * $flop}] digit [expr {$width - $flop}]]
set held 0
dict for {group insts} $columns {
  set insts [lsort -command bit_order [lmap inst $insts {$inst getName}]]
  set count [llength $insts]
  if {$count == 0} {
    error "multiplier block: no register matches $group"
  }
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $rows [expr {$k * $row_count / $count}]] y orient row_x site
    set x [expr {$x0 + [dict get $offsets $group]}]
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    set inst [$block findInst [lindex $insts $k]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts [format "multiplier block: %d registers held from x %.1f to %.1f, y %.1f to %.1f" $held \
  [expr {$x0 / double($dbu)}] [expr {($x0 + $width) / double($dbu)}] \
  [expr {$y0 / double($dbu)}] [expr {($y0 + $height) / double($dbu)}]]
