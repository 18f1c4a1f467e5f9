source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::stage $::env(ECO_STAGE)
set ::parasitics $::env(OBJECTS_DIR)/$::stage
file mkdir $::parasitics

# Sign-off extracts at the kit's nominal rules, with the technology LEF's via resistance, and
# scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Extraction rewrites the wires that it measures, and the rewrite can short them, so it runs
# only in a session that writes no database: on its own before the change, and after the
# result is written.
proc extract_corners {state} {
  set tech [ord::get_db_tech]
  set layer ""
  set lef [open $::env(TECH_LEF)]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::parasitics/${state}_nominal.spef
  foreach corner $::env(CORNERS) {
    set nominal [open $::parasitics/${state}_nominal.spef]
    set scaled [open $::parasitics/${state}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[string match "*C_UNIT 1 PF" $line]} {
        puts $scaled "*C_UNIT [dict get $::capacitance_scale $corner] PF"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
  }
  file delete $::parasitics/${state}_nominal.spef
}

proc read_parasitics {state} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::parasitics/${state}_$corner.spef
  }
}

# Slew, capacitance and fanout misses from the checker's list, with the pad pins apart: their
# board load is above the pads' Liberty limits by design.
proc report_electrical {state} {
  set report $::env(REPORTS_DIR)/${::stage}_electrical_$state.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad]} {
      dict set pads [$inst getName] 1
    }
  }
  set file [open $report]
  set check ""
  set misses {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> found]} {
      set check $found
      dict set misses $check {core 0 pad 0 worst 0 limit 0 pin none}
    } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S*\s*\(VIOLATED\)$} $line -> pin limit value]} {
      set kind [expr {[dict exists $pads [string range $pin 0 [string last / $pin]-1]] ? "pad" : "core"}]
      dict set misses $check $kind [expr {[dict get $misses $check $kind] + 1}]
      if {$kind eq "core" && $value > [dict get $misses $check worst]} {
        dict set misses $check worst $value
        dict set misses $check limit $limit
        dict set misses $check pin $pin
      }
    }
  }
  close $file
  foreach {check count scale unit} {
    slew max_slew_violation_count 1 ns
    capacitance max_capacitance_violation_count 1000 fF
    fanout max_fanout_violation_count 1 loads
  } {
    if {![dict exists $misses $check]} {
      if {[sta::$count] > 0} {
        error "eco: [sta::$count] $check misses but no max $check section in $report"
      }
      dict set misses $check {core 0 pad 0 worst 0 limit 0 pin none}
    }
    dict with misses $check {
      puts [format "eco electrical: %s %s %d pins over, worst %g %s at %s (limit %g %s), and %d pad pins" \
        $state $check $core [expr {$worst * $scale}] $unit $pin [expr {$limit * $scale}] $unit $pad]
    }
  }
}

# worst recovery or removal slack of a corner
proc worst_async {corner delay} {
  # path ends are freed by the next timing update, so the slack is read at once
  foreach path_end [find_timing_paths -to [all_registers -async_pins] -path_delay $delay \
                      -sort_by_slack -scenes $corner] {
    return [format "%.3f ns" [sta::time_sta_ui [$path_end slack]]]
  }
  return none
}

# With two corners in one session the ADC clocks, generated from the core clock, get the slow
# corner's latency at the fast corner too, which shows fast hold misses of up to 4.3 ns into them
# that sign-off, a corner at a time, does not have (record 015's sign-off read +0.17 ns into
# adc_clk and +0.79 ns at the adc_sck outputs). scan_en carries an input delay of 0 against the
# core clock here, and its hold to the scan enables, up to 0.42 ns short in this view, is judged
# by sign-off in capture mode on the test clock. Both are left out of the hold repair and of the
# hold figure that the stage judges itself by, and only there.
# The constraint commands read their caller's command as a list, which a braced argument
# followed by a bracket breaks, hence the variable.
proc hold_scope {action} {
  set clocks [get_clocks {adc_clk adc_sck}]
  set port [get_ports scan_en]
  if {$action eq "set"} {
    set_false_path -hold -to $clocks
    set_false_path -hold -from $port
  } else {
    unset_path_exceptions -hold -to $clocks
    unset_path_exceptions -hold -from $port
  }
}

proc report_slack {state} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco slack: %s %s setup %.3f ns, hold %.3f ns, recovery %s, removal %s" $state $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [worst_async $corner max] [worst_async $corner min]]
  }
  puts [format "eco slack: %s endpoints missing setup %d, hold %d" $state \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  hold_scope set
  puts [format "eco slack: %s fast hold %.3f ns without the ADC clocks and scan_en, endpoints missing hold %d" \
    $state [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [sta::endpoint_violation_count min]]
  hold_scope unset
}

# worst paths on the present parasitics, setup at the slow corner and hold at the fast one
proc report_paths {state} {
  set report $::env(REPORTS_DIR)/${::stage}_paths_$state.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $report
  report_checks -path_delay max -scenes slow -to [all_registers -async_pins] -fields {slew cap fanout} \
    -digits 3 >> $report
  hold_scope set
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 >> $report
  hold_scope unset
}

proc antenna_nets {state} {
  set report $::env(REPORTS_DIR)/${::stage}_antennas_$state.log
  check_antennas -report_file $report
  set file [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  set names [dict values $nets]
  puts "eco antenna: $state [llength $names] nets over the ratio [lsort $names]"
  return $names
}

# Nets named in the detailed router's log where it stopped: those of a pin without an access
# point (DRT-1231) and those that failed its connectivity check (DRT-0206).
proc nets_stopped_on {log} {
  set block [ord::get_db_block]
  set file [open $log]
  set text [read $file]
  close $file
  set nets {}
  foreach {line name} [regexp -all -inline -line {Pin (\S+)/[^/\s]+ does not have access point} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach pattern {{checkConnectivity break, net (\S+)} {(\S+) \d+ pins? not visited}} {
    foreach {line name} [regexp -all -inline -line $pattern $text] {
      if {[$block findNet $name] ne "NULL"} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

# The router can stop on nets that the pass did not touch. Their wires are destroyed too, and
# the route runs again, twice at most.
proc route_detail {} {
  set report $::env(REPORTS_DIR)/${::stage}_drc.rpt
  set log $::env(REPORTS_DIR)/${::stage}_route.log
  for {set attempt 1} {1} {incr attempt} {
    file delete $report
    set command [list detailed_route -output_drc $report \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    if {![catch {tee -file $log $command} message]} break
    if {$attempt > 2 || ![regexp {DRT-(1231|0206)} $message]} {
      error $message
    }
    set stopped [nets_stopped_on $log]
    if {![llength $stopped]} {
      error "eco: detailed route stopped on $message, and its log names no net"
    }
    foreach name $stopped {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: detailed route stopped on $message, routing [llength $stopped] nets again [lsort $stopped]"
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $markers
}

# how far a net's guides reach beyond the box of its pins, in microns
proc guide_detour {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  if {![llength $pins] || ![llength $guides]} {
    return 0
  }
  set reach 0
  foreach {side pick} {xMin min yMin min xMax max yMax max} {
    set pin [tcl::mathfunc::$pick {*}[lmap box $pins {$box $side}]]
    set guide [tcl::mathfunc::$pick {*}[lmap box $guides {$box $side}]]
    set reach [expr {max($reach, $pick eq "min" ? $pin - $guide : $guide - $pin)}]
  }
  return [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_and_place {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# every signal net's pins, with the cell and place of each
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName] [[$iterm getMTerm] getName] [cell_and_place $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set found [$net getName] [net_pins $net]
  }
  return $found
}

# Signal nets over their slew or capacitance limit in a checker's report, driven by a cell other
# than a pad, each with its driver pin. Given the nets' pins at the start of the pass, only nets
# that the resizer left unchanged count, whose figures come from the extraction.
proc nets_over {report unchanged} {
  set block [ord::get_db_block]
  set file [open $report]
  set nets {}
  set section ""
  foreach line [split [read $file] "\n"] {
    # the before report lists fanout too, which a buffer at the driver does not mend
    regexp {^max (slew|capacitance|fanout)$} $line -> section
    if {$section eq "fanout"} continue
    if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+\S*\s*\(VIOLATED\)$} $line -> name port]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {$unchanged ne "all" && (![dict exists $unchanged $name]
                                || [dict get $unchanged $name] ne [net_pins $net])} continue
    set drivers {}
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        lappend drivers $each
      }
    }
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] isPad]} continue
    dict set nets $name [list $name [lindex $drivers 0]]
  }
  close $file
  return $nets
}
proc nets_still_over {unchanged} {
  set report $::env(REPORTS_DIR)/${::stage}_electrical_repaired.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  return [nets_over $report $unchanged]
}

# The stage works without fill cells, which leaves the room for new and larger cells, and places
# them itself. The first pass reads the detailed route before its fill cells, and the second
# reads the first one's result, whose fill cells it removes.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
remove_fillers
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(ECO_EXTRACT)]} {
  extract_corners before
  exit
}

# timing before the change
set ::clock_tree_built 1
read_parasitics before
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# the constraints' board load is timed only once the parasitics are read again
read_parasitics before
report_electrical before
report_slack before
report_paths before
set antennas_before [antenna_nets before]

# The resizer estimates the nets that it changes from placement, and takes the extraction
# for the rest. Its first pin change needs an incremental global routing session, or the
# global router's callback crashes.
set block [ord::get_db_block]
set before [connections]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_and_place $inst]
}
# The incremental route counts the kept nets at their global-route guides and reroutes only the
# changed ones. With the route stage's layer adjustments (flow/grt_pre.tcl) it was left with
# overflow on the trial route of record 012, and took three nets across an SRAM, where detailed
# routing left 55 Metal4 shorts on them. The adjustments hold room for a whole route, not for a
# few hundred nets among wires that stay, so this route takes none.
source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental
estimate_parasitics -placement
read_parasitics before
# The smallest buffer is barred: in record 029 sg13g2_buf_1 cells of the electrical repair drove
# 0.26 to 0.29 pF of rerouted wire on the worst path.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
# A changed net is estimated on its Steiner tree, shorter than the routed wire, hence the margins.
# The drive pass after the last one leaves the resizer out. It runs on a route with antenna diodes,
# which the resizer's fanout check counts as loads, and buffers only nets over their slew or
# capacitance limit on the extraction, at their driver pin.
if {"drive" ni $::env(ECO_REPAIR)} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}

# Nets that the router took far around the SRAMs carry much more wire than their Steiner
# tree, which is all that the resizer sees of a net, so it leaves some of them over. Each of
# those gets a sg13g2_buf_4 at its driver.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
# The buffer stands at the driver pin, since an SRAM's origin can lie hundreds of microns from
# it. Placed at the origin, record 011's buffers took SRAM data outputs from 90 to 290 fF. A trial
# on record 011's route that also buffered SRAM inputs at their pins lowered the capacitance
# misses from 97 to 67 but took setup from -4.33 to -5.45 ns, so the input buffers are not kept.
# The earlier passes leave the nets that the repair changed to the next pass, whose extraction
# reads their route. The last pass, which repairs timing, has no next pass, so it takes every net
# over its limit after the repair and every net that was over on its own extraction before it. In
# record 027 a register's output stayed at 337 fF through all three passes, against sign-off's
# limit of 300 fF. Each pass's repair changed its net and then read it within the limit on its
# Steiner tree, and the router took it round again.
if {"setup" in $::env(ECO_REPAIR) || "drive" in $::env(ECO_REPAIR)} {
  set over [dict merge [nets_over $::env(REPORTS_DIR)/${::stage}_electrical_before.rpt all] \
              [nets_still_over all]]
} else {
  set over [nets_still_over $before]
}
foreach {name pin} [concat {*}[dict values $over]] {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "eco: net $name not found in the timer"
  }
  set box [$pin getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name eco_drive_$buffered -net_name eco_drive_$buffered
  incr buffered
}
puts "eco: $buffered nets over their limit on the extraction buffered at their driver pin"

report_slack electrical

# Every pass repairs the electrical limits first. Those that ECO_REPAIR names then repair setup
# at the slow corner and hold at the fast one. Unbounded here on record 011's route, setup and
# hold together rerouted 3,390 nets and hold alone 2,359, and detailed routing stopped at about
# 1,600 and 850 markers, most of them Metal4 shorts. So setup is mended by sizing alone, with no
# pin swap, cloning or buffer removal, on the worst fifth of the failing endpoints. Buffering after
# the sizing stopped the third pass of record 019's release run with RSZ-0074, when the rebuffer
# found a global route to only one of a net's two pins.
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup" -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -repair_tns 20 -verbose
  report_slack setup
}
if {"hold" in $::env(ECO_REPAIR)} {
  hold_scope set
  repair_timing -hold -hold_margin 0.05 -verbose
  hold_scope unset
  report_slack hold
}

# diodes again on SRAM nets that a repair has split from theirs
source $::env(FLOW_DIR)/macro_diodes.tcl
lassign [macro_diodes::add] inputs loads
puts "eco: macro diodes added beside $inputs SRAM inputs and $loads gates that SRAM outputs drive"

# Cells that kept their place and master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [cell_and_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Where a larger cell has no room beside it, the legalizer moves it, by up to 100 um on record
# 015's route. Its nets then run through the crowded area around the engine, where the
# incremental route took some 900 um around the core. A resized cell moved more than 20 um gets
# its old cell and place back, and keeps its wires.
set restored 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} continue
  lassign [dict get $cells $name] master x y orient
  if {$master eq [[$inst getMaster] getName]} continue
  lassign [$inst getLocation] now_x now_y
  if {abs($now_x - $x) + abs($now_y - $y) <= 20 * $dbu} continue
  $inst swapMaster [$db findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend locked $inst
  incr restored
}
puts "eco: $restored resized cells moved more than 20 um given back their cell and place"
if {$restored} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires. The nets under the trunk's double-width rule
# are routed again in every pass too: read back from the first pass of commit 25f0e87, seven of
# them that the second pass had not changed failed the detailed router's connectivity check
# (DRT-0206, pins not visited). Nets over the antenna ratio keep their wires until the last pass,
# which routes them again with their diodes. Routed again in the first pass, the 147 of record
# 029's route took 56 of its 93 detours of more than 200 um. Given diodes on their old wires, the
# global router stopped on GRT-0183 (heap underflow in 3D maze routing) at a trunk net.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set touched {}
dict for {name pins} [connections] {
  set net [$block findNet $name]
  if {[dict exists $before $name] && [dict get $before $name] eq $pins
      && ($name ni $antennas_before || "setup" ni $::env(ECO_REPAIR))
      && [$net getNonDefaultRule] eq "NULL"} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $resized resized, [llength $touched] nets routed again"

# incremental global and detailed route
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${::stage}_congestion.rpt

# Rerouted nets whose guides reach far beyond their pins. The incremental route is congested
# around the engine and the register file, and in the first trial on record 015's route it took
# 53 nets more than 300 um beyond their pins, with up to 0.5 pF of wire.
set detours {}
foreach name $touched {
  if {[guide_detour [$block findNet $name]] > 200} {
    lappend detours $name
  }
}
puts "eco: [llength $detours] rerouted nets with guides more than 200 um beyond their pins [lsort $detours]"

# guides of the rerouted nets that lie wholly within a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set inside {}
foreach name $touched {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    foreach macro $macros {
      if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
          && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
        dict incr inside $name
      }
    }
  }
}
puts "eco: [llength [dict keys $inside]] rerouted nets with guides inside a macro [lsort [dict keys $inside]]"
set markers [route_detail]

# Antenna repair in the timing pass and the drive pass after it, each round followed by another
# detailed route, with four rounds where the route stage allows two. The diodes count as loads in the
# timer's fanout check, and in record 029 the next pass's electrical repair answered them with fanout
# buffers on the host reply's nets, which the route then took far round.
set antenna_pass [expr {"setup" in $::env(ECO_REPAIR) || "drive" in $::env(ECO_REPAIR)}]
set antennas [antenna_nets routed]
# The repair's global route takes the trunk nets without their double-width rule. With the rule, the
# last pass of commit bea2d70's run stopped on GRT-0183 (heap underflow in 3D maze routing) at a trunk
# net, after the router had turned the rule off on another one. A trunk net that gets a diode is then
# routed again at single width.
if {$antenna_pass && [llength $antennas]} {
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  puts "eco: double-width rule taken off [llength $cleared] trunk nets for the antenna repair [lsort $cleared]"
}
set round 0
while {$antenna_pass && [llength $antennas] && $round < 4} {
  repair_antennas -allow_congestion
  set markers [route_detail]
  set antennas [antenna_nets "repair [incr round]"]
}

# A route that ends with markers gets up to two more detailed routes from where it stands. In the
# first attempt of record 032, the third antenna round of the timing pass inserted two diodes and
# its route stood at 46 markers from the 12th iteration on.
set retries 0
while {$markers > 0 && $retries < 2} {
  set markers [route_detail]
  set antennas [antenna_nets "reroute [incr retries]"]
}
puts "eco: $markers router markers"

# fill cells, as the flow's route stage places them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set failed [expr {$markers > 0 || ($antenna_pass && [llength $antennas] > [llength $antennas_before])}]
if {$failed} {
  write_db $::env(RESULTS_DIR)/${::stage}_failed.odb
} else {
  write_db $::env(RESULTS_DIR)/${::stage}.odb
}

# timing after the change, on the written database's own extraction
extract_corners after
read_parasitics after
report_electrical after
report_slack after
report_paths after

if {$failed} {
  puts "eco: FAIL, $markers router markers, antenna nets from [llength $antennas_before] to [llength $antennas]"
  exit 1
}
