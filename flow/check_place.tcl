source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set failures 0

# constraints, read afresh; the make rule fails on any warning that the reading prints
puts "check: reading $::env(CONSTRAINTS_DIR)/flow.sdc"
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
puts "check: constraints read"

# a bad input for the check's own test, from tests/cases
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops and generated clocks; an endpoint that
# only a set_max_delay bounds, or a port that a forwarded clock leaves on, counts as constrained
set report $::env(REPORTS_DIR)/3_9_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set open_endpoints {}
set findings {}
set listing ""
foreach line [split [read [open $report]] "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing endpoints
  } elseif {[regexp {^Warning} $line]} {
    set listing other
    lappend findings $line
  } elseif {$listing eq "endpoints" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {$name in $clock_sources} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {[llength $open_endpoints] < 200 && $pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend open_endpoints $name
  } elseif {$listing eq "other" && [string trim $line] ne ""} {
    lappend findings $line
  }
}
if {[llength $open_endpoints]} {
  puts "CHECK FAIL [llength $open_endpoints] unconstrained endpoints: [lrange $open_endpoints 0 9]"
  incr failures
}
if {[llength $findings]} {
  puts "CHECK FAIL check_setup:\n[join $findings \n]"
  incr failures
}

# macros: eight, fixed, unrotated, on the rows, apart and clear of the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
lassign $::env(FLOORPLAN_KEEP_OUT) keep_x0 keep_y0 keep_x1 keep_y1
set keep [list [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
  [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]]
set spacing [expr {10 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CHECK FAIL macro $name is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "CHECK FAIL macro $name is in [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro $name leaves the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    puts "CHECK FAIL macro $name is off the site and row grid"
    incr failures
  }
  if {[$box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$box xMax] && [$box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$box yMax]} {
    puts "CHECK FAIL macro $name overlaps the keep-out"
    incr failures
  }
  foreach {other other_box} $boxes {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 + $spacing && $x0 < [$box xMax] + $spacing && [$box yMin] < $y1 + $spacing && $y0 < [$box yMax] + $spacing} {
      puts "CHECK FAIL macros $name and $other are closer than 10 um"
      incr failures
    }
  }
  lappend boxes $name $corners
}
if {[llength $boxes] != 16} {
  puts "CHECK FAIL [expr {[llength $boxes] / 2}] macros, the plan has 8"
  incr failures
}

# supplies: every supply pin on a net, and the core nets' grids connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "CHECK FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
    puts "CHECK FAIL grid of $net is not connected"
    incr failures
  }
}

# each SRAM reached through Metal4 to Metal5 vias on both nets, each supply pad by the ring
proc supply_boxes {net inside cut_layer} {
  set count 0
  lassign $inside x0 y0 x1 y1
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {$cut_layer ne ""} {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {[[$via getBottomLayer] getName] ne $cut_layer} continue
      }
      if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} { incr count }
    }
  }
  return $count
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    foreach net {VDD VSS} {
      if {![supply_boxes $net $inside Metal4]} {
        puts "CHECK FAIL macro [$inst getName] has no $net via from its Metal4 pins"
        incr failures
      }
    }
  }
  set pad [[$inst getMaster] getName]
  if {$pad in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    set net [expr {$pad eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    # The ring's straps land on the pad ring's own supply bus, which runs through every pad,
    # so a strap must land within a pad pitch of the supply pad.
    set reach [expr {110 * $dbu}]
    if {[$box getDX] > [$box getDY]} {
      set inside [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]]
    } else {
      set inside [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    if {![supply_boxes $net $inside ""]} {
      puts "CHECK FAIL supply pad [$inst getName] has no strap from the core ring nearby"
      incr failures
    }
  }
}

# figures: cells, utilization over the core less the keep-out, slow-corner slack
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - ($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.3f" $cells $cell_area $macro_area $utilization]
# setup binds at the slow corner, so the worst over both corners is the slow one's
puts [format "check: func setup: WNS %.3f ns, TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_9_setup_slow.rpt
report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORTS_DIR)/3_9_setup_slow_ends.rpt

if {$failures} {
  puts "CHECK FAIL $failures findings"
  exit 1
}
puts "check: placed design holds"
