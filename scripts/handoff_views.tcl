# Abstract and netlists of the final database.
# Run as: openroad -no_init -exit scripts/handoff_views.tcl, with HANDOFF_ODB and HANDOFF_OUT.
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# The keep-out's routing blockages only keep this layout's router out of the analog group's corner.
# They are left out of the abstract, which then shows the corner open on Metal1 to Metal5 for the
# analog blocks. The database is not written back.
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$area xMin] && [$box yMin] == [$area yMin] && [$box xMax] == [$area xMax] && [$box yMax] == [$area yMax]} {
      puts "handoff views: keep-out blockage on [[$box getTechLayer] getName] left out of the abstract"
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# bond pad pins on TopMetal2, and on every layer the layout's shapes merged over the default bloat
file mkdir $out/lef
write_abstract_lef $out/lef/cbc_chip.lef

# Cells without a signal pin (fill, pad fillers and corners) have no place in a netlist. The
# supply pads have none either, but they hold the pad ring's clamps, so the netlist with supply
# pins keeps them for LVS.
set physical {}
set supply_pads {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : [$pin getName]} }]
  if {[llength $signals]} continue
  lappend physical [$master getName]
  if {[$master getType] eq "PAD_POWER"} { lappend supply_pads [$master getName] }
}
set physical [lsort $physical]
puts "handoff views: cells left out of the netlist: $physical"
puts "handoff views: supply pads kept in the netlist with supply pins: [lsort $supply_pads]"
file mkdir $out/netlist
write_verilog -remove_cells $physical $out/netlist/cbc_chip.v
write_verilog -include_pwr_gnd -remove_cells [lmap name $physical { expr {$name in $supply_pads ? [continue] : $name} }] \
  $out/netlist/cbc_chip.pg.v
puts "handoff views: written"
