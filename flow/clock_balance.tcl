# Delay buffers ahead of early branches of the core clock tree, so that every register's clock
# arrives near a common target. The tree builder balances each gated net on its own, and the
# shift-group and functional gates leave whole branches up to 2 ns apart. A branch gets a chain
# of buffers at its input where every register below it is early by more than one buffer's delay.
# The tree builder ignores set_clock_latency on pins, hence insert_buffer after it.
source [file join [file dirname [info script]] clock_sinks.tcl]

namespace eval clock_balance {
  variable buffer_cell sg13g2_buf_2
  variable macro_cell sg13g2_buf_8
  variable step 0.2
  variable sink_minimum 2
  variable inserted 0
  variable editing 0
}

# Edits run under incremental routing, with the parasitics estimated from placement meanwhile.
# With global-route parasitics each inserted buffer reroutes its nets at once, one net at a time,
# about a second a buffer. The latencies are read before, from global-route parasitics.
proc clock_balance::begin_edits {} {
  variable editing
  if {$editing} return
  global_route -start_incremental
  estimate_parasitics -placement
  set editing 1
}

proc clock_balance::end_edits {} {
  variable editing
  if {!$editing} return
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set editing 0
}

proc clock_balance::driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

# input pin of a clock-tree cell, or the cell's clock pin for a sink
proc clock_balance::input_iterm {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [$inst findITerm A]
  }
  # A domain multiplexer passes the core clock only in test mode and under BIST, on its
  # group-clock input.
  if {[string match sg13g2_mux2_* $master]} {
    return [$inst findITerm A1]
  }
  return NULL
}

# latest arrival below each clock-tree cell, from the registers' latencies at one corner
proc clock_balance::subtree_latest {clock corner} {
  set latest {}
  set sinks 0
  dict for {pin corners} [clock_sinks::latencies $clock] {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e9}]
    incr sinks
    set iterm [sta::sta_to_db_pin $pin]
    set sink [$iterm getInst]
    # each register or macro can take a chain of its own at its clock pin
    dict set latest $sink [list $time $iterm]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
      }
      if {$driver eq ""} break
      set iterm [input_iterm $driver]
      if {$iterm eq "NULL"} break
      if {[dict exists $latest $driver]} {
        lassign [dict get $latest $driver] previous
        if {$previous >= $time} break
      }
      dict set latest $driver [list $time $iterm]
    }
  }
  return [list $sinks $latest]
}

# cells from the root down, each after the cells above it
proc clock_balance::depth {iterm} {
  set depth 0
  while {1} {
    set up [driver $iterm]
    if {$up eq ""} break
    set iterm [input_iterm $up]
    if {$iterm eq "NULL"} break
    incr depth
  }
  return $depth
}

proc clock_balance::chain {iterm count} {
  variable buffer_cell
  variable macro_cell
  variable inserted
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set location [$inst getLocation]
  set units [$block getDbUnitsPerMicron]
  set x [expr {double([lindex $location 0]) / $units}]
  set y [expr {double([lindex $location 1]) / $units}]
  # An SRAM's clock pin is a heavy load for the chain's small buffer.
  set cell $buffer_cell
  if {[[$inst getMaster] isBlock]} { set cell $macro_cell }
  for {set index 0} {$index < $count} {incr index} {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set name clock_delay_$inserted
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set buffer [sta::sta_to_db_inst $buffer]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set inst $buffer
    set iterm [$buffer findITerm A]
    set cell $buffer_cell
    incr inserted
  }
}

# One pass toward a target latency. A branch whose latest register lies below the target by more
# than a buffer's delay, after the delay already added above it, gets as many buffers as fit.
proc clock_balance::pass {clock corner target} {
  variable step
  variable sink_minimum
  lassign [subtree_latest $clock $corner] sinks latest
  set order {}
  dict for {inst entry} $latest { lappend order [list [depth [lindex $entry 1]] $inst] }
  set added {}
  set chains 0
  set buffers 0
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    lassign [dict get $latest $inst] time iterm
    # delay already added above this cell
    set above 0.0
    set walk $iterm
    while {1} {
      set net [$walk getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
      }
      if {$driver eq ""} break
      if {[dict exists $added $driver]} { set above [expr {$above + [dict get $added $driver]}] }
      set walk [input_iterm $driver]
      if {$walk eq "NULL"} break
    }
    set count [expr {int(($target - $time - $above) / $step)}]
    if {$count < 1} continue
    # a register alone takes a chain only when far off, which keeps the chains few
    if {[input_iterm $inst] eq "NULL" && ![[$inst getMaster] isBlock] && $count < $sink_minimum} continue
    begin_edits
    chain $iterm $count
    dict set added $inst [expr {$count * $step}]
    incr chains
    incr buffers $count
  }
  end_edits
  puts [format "clock balance: %s %s target %.3f ns from %d registers, %d chains of %d buffers" \
    $clock $corner $target $sinks $chains $buffers]
  return $buffers
}

# earliest and latest register below each clock-tree cell, {inst {earliest latest iterm}}
proc clock_balance::subtree_span {clock corner} {
  set span {}
  dict for {pin corners} [clock_sinks::latencies $clock] {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e9}]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    while {1} {
      if {[dict exists $span $inst]} {
        lassign [dict get $span $inst] earliest latest
        dict set span $inst [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}] $iterm]
      } else {
        dict set span $inst [list $time $time $iterm]
      }
      set inst [driver $iterm]
      if {$inst eq ""} break
      set iterm [input_iterm $inst]
      if {$iterm eq "NULL"} break
    }
  }
  return $span
}

# A chain's buffers can take more than the step each, and a branch then overshoots the target.
# The topmost delay buffer above registers later than the target by more than half a step is
# taken out, its loads moved to its input net, where no register below it then falls more than
# two steps short of the target.
proc clock_balance::trim {clock corner target} {
  variable step
  set span [subtree_span $clock $corner]
  set removed 0
  dict for {inst entry} $span {
    if {![string match clock_delay_* [$inst getName]]} continue
    lassign $entry earliest latest iterm
    if {$latest <= $target + $step / 2 || $earliest <= $target - $step} continue
    set parent [driver $iterm]
    if {$parent ne "" && [string match clock_delay_* [$parent getName]] && [dict exists $span $parent]} {
      lassign [dict get $span $parent] parent_earliest parent_latest
      if {$parent_latest > $target + $step / 2 && $parent_earliest > $target - $step} continue
    }
    begin_edits
    set input [$iterm getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  end_edits
  puts [format "clock balance: %s %s %d delay buffers taken out of branches later than %.3f ns" \
    $clock $corner $removed [expr {$target + $step / 2}]]
  return $removed
}

proc clock_balance::quantile {clock corner fraction} {
  set times {}
  dict for {pin corners} [clock_sinks::latencies $clock] {
    if {[dict exists $corners $corner]} { lappend times [expr {[dict get $corners $corner] * 1e9}] }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {int($fraction * ([llength $times] - 1))}]]
}

proc clock_balance::report {clock corner} {
  set times {}
  dict for {pin corners} [clock_sinks::latencies $clock] {
    if {[dict exists $corners $corner]} { lappend times [expr {[dict get $corners $corner] * 1e9}] }
  }
  set times [lsort -real $times]
  set count [llength $times]
  puts [format "clock balance: %s %s registers %d min %.3f median %.3f p95 %.3f max %.3f ns" $clock $corner \
    $count [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times [expr {int(0.95 * ($count - 1))}]] \
    [lindex $times end]]
}
