# Timing views of the final database in one mode at one corner: the mode's SDC with its sourced
# files written out as one standalone file, the timing model of cbc_chip (func mode only) and the
# timing at each signal pin. One corner a session, since with several corners loaded the model
# takes one corner's clock-to-output for all of them.
# Run as: openroad -no_init -exit scripts/handoff_timing.tcl, with HANDOFF_ODB, HANDOFF_SPEF,
# HANDOFF_MODE, HANDOFF_SOURCE (the mode's SDC in constraints/), HANDOFF_CORNER (slow, typ or
# fast), HANDOFF_OUT and, to write the standalone SDC, HANDOFF_SDC.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set sdc_source [file normalize $::env(HANDOFF_SOURCE)]
set constraints [file dirname $sdc_source]

# libraries of the corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner.lib

# Parasitics go in before the constraints, because the port budgets are counted from the
# register nearest the clock's mean arrival, which the SDC measures while it is read.
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_source
set_propagated_clock [all_clocks]

# The sourced files are written in place of their source lines. The budget helper's procs work
# on the session's timing graph, so each call is replaced by the words it returns here.
proc flatten {file} {
  global constraints
  set text ""
  set input [open $file]
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^\s*source\s+(.+)$} $line -> expression]} {
      regsub -all {\[info script\]} $expression [list $file] expression
      set path [file normalize [subst $expression]]
      if {[file dirname $path] eq $constraints} {
        append text "# [file tail $path]\n" [flatten $path] "\n"
      }
    } elseif {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
      lassign [at_mean_arrival $clock] clock_option name reference_option pin
      if {$reference_option eq ""} {
        append text "$head\[list $clock_option $name\]\n"
      } else {
        append text "# $name at its register nearest the mean clock arrival, at the $::corner corner of this layout\n"
        append text "$head\[list $clock_option $name $reference_option \[get_pins {[get_full_name $pin]}\]\]\n"
      }
    } else {
      append text $line \n
    }
  }
  close $input
  return $text
}

if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set text [flatten $sdc_source]
  if {[regexp -line {^\s*source\s} $text] || [string first at_mean_arrival $text] >= 0} {
    puts "handoff timing: FAIL [file tail $sdc_source] still sources a file or calls the budget helper"
    exit 1
  }
  set output [open $::env(HANDOFF_SDC) w]
  puts -nonewline $output $text
  puts $output "\n# the clock trees are built\nset_propagated_clock \[all_clocks\]"
  close $output
}

# Worst path at each signal pin. An input's bound is the latest (setup) or earliest (hold) arrival
# at the pin that still meets timing, an output's the latest or earliest change at the pin, both
# counted from the launching clock edge at its pad.
proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]} }
file mkdir $out/timing
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
set table [open $out/timing/$mode.$corner.tsv w]
puts $table "port\tdirection\tcheck\tlaunch\tcapture\tarrival_ns\tslack_ns\tbound_ns"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output} || $port in $clock_ports} continue
  foreach side {max min} check {setup hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $object -path_delay $side]
    } else {
      set ends [find_timing_paths -to $object -path_delay $side]
    }
    if {![llength $ends]} {
      puts $table "$port\t$direction\t$check\tuntimed\tuntimed\t\t\t"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
    set arrival [get_property $point arrival]
    set slack [get_property $end slack]
    if {$direction eq "output"} {
      set bound $arrival
    } elseif {$side eq "max"} {
      set bound [expr {$arrival + $slack}]
    } else {
      set bound [expr {$arrival - $slack}]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $port $direction $check \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
      $arrival $slack $bound]
  }
}
close $table

# Timing model, func mode only. Liberty has no divided clock, and with adc_sck defined on its own
# port the model times that port against itself, so the clock is taken out for the model and the
# ADC port is left to the SDC.
if {$mode eq "func"} {
  delete_generated_clock [get_clocks adc_sck]
  file mkdir $out/liberty
  write_timing_model -library_name cbc_chip_$cell_corner -cell_name cbc_chip $out/liberty/cbc_chip_$cell_corner.lib
}
puts "handoff timing: $mode $corner written"
