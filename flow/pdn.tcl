# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps: the VDD and VSS strap of each 100 um period lie 30 um apart, and the
# pattern is aligned so that one pair stands over the rows of the bus channel between the
# engine shelf and the east column, VDD 20 um west of its centre. Rows stop 10 um short of
# each macro. The pair sits 5 um west of centre so that the last VSS strap stays inside the
# 1,555 um core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shelf_east {}
set column_west {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {u_(profile|loop_state)\.} [$inst getName]]} {
    lappend shelf_east [$box xMax]
  } else {
    lappend column_west [$box xMin]
  }
}
set channel_centre [expr {([tcl::mathfunc::max {*}$shelf_east] + [tcl::mathfunc::min {*}$column_west]) / 2.0 / $dbu}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set vdd_offset [expr {fmod($channel_centre - 20.0 - $core_west, 100.0)}]
puts [format "pdn: bus channel centred at core x %.2f, TopMetal1 VDD at %.2f + 100k and VSS 30 um east" \
  [expr {$channel_centre - $core_west}] $vdd_offset]

# core: TopMetal ring joined to the four VDD and four VSS pads, TopMetal mesh, Metal1 rails
# Offsets are strap centres. The ring's two 12 um lines stand 5 um apart, since the kit's
# recommended rule TM2.bR asks 5 um beside a TopMetal2 line over 5 um wide on a run of over 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 26.0 -pitch 100.0 -offset $vdd_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 47.0 -pitch 100.0 -offset 32.0 -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: two Metal5 straps per net across the upright Metal4 VDD!, VDDARRAY! and VSS! pins,
# VDD and VSS alternating 30 um apart and centred on the macro, tied up to TopMetal1
define_pdn_grid -name sram_single -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_single -layer Metal5 -width 5.0 -spacing 25.0 -pitch 60.0 -offset 14.4
add_pdn_connect -grid sram_single -layers {Metal4 Metal5}
add_pdn_connect -grid sram_single -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_dual -voltage_domains CORE -macro -cells {RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram_dual -layer Metal5 -width 5.0 -spacing 25.0 -pitch 60.0 -offset 23.5
add_pdn_connect -grid sram_dual -layers {Metal4 Metal5}
add_pdn_connect -grid sram_dual -layers {Metal5 TopMetal1}
