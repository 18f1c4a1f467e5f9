# Loads the hand-off views in OpenROAD. With HANDOFF_CHECK=netlist it reads a netlist (and an SDC,
# if given) on the kit's LEF and Liberty and writes its top ports. With HANDOFF_CHECK=abstract it
# reads the chip's LEF and its timing models, and holds their pins to the netlists' ports.
# Run as: openroad -no_init -exit scripts/handoff_check.tcl, with HANDOFF_CHECK, HANDOFF_OUT and
# for a netlist HANDOFF_NETLIST, HANDOFF_PORTS and optionally HANDOFF_SDC.
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc fail {text} {
  puts "handoff check: FAIL $text"
  incr ::failures
}

proc pin_kind {type} { expr {$type in {POWER GROUND} ? "supply" : "signal"} }

proc read_list {file} {
  set input [open $file]
  set lines [split [string trim [read $input]] \n]
  close $input
  return $lines
}

proc compare {what names other_what other_names} {
  set names [lsort -unique $names]
  set other_names [lsort -unique $other_names]
  set missing [lmap name $other_names { expr {$name in $names ? [continue] : $name} }]
  set extra [lmap name $names { expr {$name in $other_names ? [continue] : $name} }]
  if {[llength $missing]} { fail "$what lacks [llength $missing] of the pins in $other_what: [lrange $missing 0 9]" }
  if {[llength $extra]} { fail "$what has [llength $extra] pins missing from $other_what: [lrange $extra 0 9]" }
  if {![llength $missing] && ![llength $extra]} {
    puts "handoff check: $what and $other_what have the same [llength $names] pins"
  }
}

read_lef $platform/lef/sg13g2_tech.lef

if {$::env(HANDOFF_CHECK) eq "netlist"} {
  # Netlist on the kit's LEF, and with an SDC on its slow Liberty as well. The kit's Liberty gives
  # the antenna diode no supply pins, so the netlist with supply pins is read on the LEF alone.
  set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : ""}]
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  foreach lef {sg13g2_stdcell sg13g2_io bondpad_70x70} { read_lef $platform/lef/$lef.lef }
  foreach macro $macros { read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef }
  if {$sdc ne ""} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach macro $macros { read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
  }
  if {[catch { read_verilog $::env(HANDOFF_NETLIST); link_design cbc_chip } message]} {
    fail "$::env(HANDOFF_NETLIST) does not load: $message"
    exit 1
  }
  set ports [open $::env(HANDOFF_PORTS) w]
  foreach port [[ord::get_db_block] getBTerms] {
    puts $ports "[$port getName] [pin_kind [$port getSigType]]"
  }
  close $ports
  puts "handoff check: $::env(HANDOFF_NETLIST) loads with [llength [[ord::get_db_block] getBTerms]] ports"

  if {$sdc ne ""} {
    if {[catch { read_sdc $sdc } message]} {
      fail "$sdc does not load: $message"
    } elseif {![llength [all_clocks]]} {
      fail "$sdc defines no clock"
    } else {
      puts "handoff check: $sdc loads with clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    }
  }
  exit [expr {$failures > 0}]
}

# abstract of the chip, or the case's copy of it
set lef $out/lef/cbc_chip.lef
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  puts "handoff check: case $::env(HANDOFF_CASE)"
  source $::env(HANDOFF_CASE)
}
if {[catch { read_lef -library $lef } message]} {
  fail "$lef does not load: $message"
  exit 1
}
set master [[ord::get_db] findMaster cbc_chip]
if {$master eq "NULL"} {
  fail "$lef holds no macro cbc_chip"
  exit 1
}
set lef_pins [lsort [lmap pin [$master getMTerms] { list [$pin getName] [pin_kind [$pin getSigType]] }]]
set signal_pins [lmap pin $lef_pins { expr {[lindex $pin 1] eq "signal" ? [lindex $pin 0] : [continue]} }]
set all_pins [lmap pin $lef_pins { lindex $pin 0 }]
puts "handoff check: $lef loads, [llength $signal_pins] signal and [expr {[llength $all_pins] - [llength $signal_pins]}] supply pins"

# The netlist's ports are the abstract's signal pins, and with supply pins all of them.
foreach variant {plain supply} {
  set file $out/check/ports.$variant.txt
  set ports [lsort [lmap line [read_list $file] { lindex $line 0 }]]
  compare "netlist/[file tail $file]" $ports "the abstract's [expr {$variant eq "plain" ? "signal pins" : "pins"}]" \
    [expr {$variant eq "plain" ? $signal_pins : $all_pins}]
}

# timing models, each with the abstract's pins
set models [lsort [glob -nocomplain $out/liberty/cbc_chip_*.lib]]
if {[llength $models] != 3} { fail "[llength $models] timing models in $out/liberty, not 3" }
foreach model $models {
  set library [file rootname [file tail $model]]
  if {[catch { read_liberty $model } message]} {
    fail "$model does not load: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library/cbc_chip]
  if {![llength $cell]} {
    fail "$model holds no cell cbc_chip"
    continue
  }
  # a bus is listed with its bits, and only the bits count
  set names [lmap port [get_lib_pins $library/cbc_chip/*] { get_name $port }]
  set model_pins [lmap name $names { expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name} }]
  compare "liberty/[file tail $model]" [lsort $model_pins] "the abstract" $all_pins
}

if {$failures} {
  puts "handoff check: FAIL $failures faults"
  exit 1
}
puts "handoff check: PASS"
