# Core-clock insertion from the clk_core pad and skew at the registers, in one mode at one
# corner, on the routed database with extracted parasitics. One corner a session, since with
# several loaded a clock's latency mixes them.
# Run as: openroad -no_init -exit scripts/clock_report.tcl, with CLOCK_ODB, CLOCK_SPEF,
# CLOCK_CORNER (slow, typ or fast) and CLOCK_MODE (func, shift, capture or mbist).
set insertion_limit 3.5
set skew_limit 0.6
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set project [file normalize [file join [file dirname [info script]] ..]]

# libraries of the corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner.lib

# design, the mode's constraints with the tree built, parasitics
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) $project/constraints
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "clock report: case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

source $project/flow/clock_sinks.tcl

# latency of each register, midway between early and late
set core_clock [expr {$mode in {shift capture} ? "clk_test" : "clk_core"}]
set latencies [clock_sinks::latencies $core_clock]
if {[dict size $latencies] == 0} {
  puts "clock report: FAIL no register on $core_clock in mode $mode"
  exit 1
}
set times {}
set latches 0
dict for {pin corners} $latencies {
  dict for {name seconds} $corners { lappend times [expr {$seconds * 1e9}] }
  incr latches [clock_sinks::is_latch $pin]
}
# the lockup latches' own edge, apart from the figures
if {$latches} {
  set falling {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $core_clock] {
    if {[clock_sinks::is_latch $pin]} {
      dict for {name seconds} $corners { lappend falling [expr {$seconds * 1e9}] }
    }
  }
  puts [format "clock report: %s %s %d lockup latches, latest falling edge %.3f ns" $mode $corner \
    $latches [tcl::mathfunc::max {*}$falling]]
}
set insertion [tcl::mathfunc::max {*}$times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clock report: %s %s %s sinks %d (%d lockup latches at the rising edge) insertion %.3f ns (limit %.1f) skew %.3f ns (limit %.1f) %s" \
  $mode $corner $core_clock [llength $times] $latches $insertion $insertion_limit $skew $skew_limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
