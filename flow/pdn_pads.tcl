# Pad connections on the north and south edges. pdngen joins the ring to the pads only with
# horizontal straps, which serve the west and east edges. Here the pad ring's TopMetal1 VSS bus
# (20 to 2 um inside a pad's core edge) lies nearest the core, so every VSS mesh strap on TopMetal1
# is carried on to it, and each VDD pad's TopMetal2 pin (23.5 to 38.5 um inside) takes a TopMetal2
# bar to the outer ring, which is VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$box getDX] > [$box getDY]} continue
  if {[$box yMax] < [$core yMin]} { set south_edge [$box yMax] }
  if {[$box yMin] > [$core yMax]} { set north_edge [$box yMin] }
}

# VSS straps down to the pad ring bus, except over a VDD pad, whose inside is its own
set vdd_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd"} { lappend vdd_pads [$inst getBBox] }
}
proc over_vdd_pad {sbox vdd_pads} {
  foreach pad $vdd_pads {
    if {[$sbox xMax] > [$pad xMin] && [$sbox xMin] < [$pad xMax]} { return 1 }
  }
  return 0
}
set vss [$block findNet VSS]
set extension [odb::dbSWire_create $vss ROUTED]
set carried 0
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $top1 || [$sbox getDY] < [$sbox getDX] || [over_vdd_pad $sbox $vdd_pads]} continue
    if {[$sbox yMin] < [$core yMin]} {
      odb::dbSBox_create $extension $top1 [$sbox xMin] [expr {$south_edge - 20 * $dbu}] [$sbox xMax] [expr {[$sbox yMin] + $dbu}] STRIPE
      incr carried
    }
    if {[$sbox yMax] > [$core yMax]} {
      odb::dbSBox_create $extension $top1 [$sbox xMin] [expr {[$sbox yMax] - $dbu}] [$sbox xMax] [expr {$north_edge + 20 * $dbu}] STRIPE
      incr carried
    }
  }
}

# VDD bars from the VDD pads to the outer ring, two of 25 um a pad with 15 um between them. TopMetal2
# wider than 30 um in both directions needs slits (the kit's Slt.c.TM2).
set vdd [$block findNet VDD]
set bars [odb::dbSWire_create $vdd ROUTED]
set ring_reach [expr {23 * $dbu}]
set bar_width [expr {round(25.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  set box [$inst getBBox]
  set west_bar [expr {[$box xMin] + round(7.5 * $dbu)}]
  set east_bar [expr {[$box xMax] - round(7.5 * $dbu) - $bar_width}]
  foreach x0 [list $west_bar $east_bar] {
    set x1 [expr {$x0 + $bar_width}]
    if {[$box yMax] == $south_edge} {
      odb::dbSBox_create $bars $top2 $x0 [expr {$south_edge - round(38.5 * $dbu)}] $x1 [expr {[$core yMin] - $ring_reach}] STRIPE
      incr carried
    } elseif {[$box yMin] == $north_edge} {
      odb::dbSBox_create $bars $top2 $x0 [expr {[$core yMax] + $ring_reach}] $x1 [expr {$north_edge + round(38.5 * $dbu)}] STRIPE
      incr carried
    }
  }
}
puts "pad connections added: $carried"
