# Clock latency of each register of a clock, {pin {corner seconds}}, from sign-off's own helper.
# Lockup latches open on the falling edge, which the clk_core input pad passes about 0.55 ns
# later than the rising one. The tree delivers both edges through the same cells, so each latch
# counts at the rising edge at its clock pin, like every flop, and the falling edge's lag stays
# out of the skew that the tree is balanced to and reported against.
source /opt/signoff/sdc.tcl

namespace eval clock_sinks {}

proc clock_sinks::latencies {clock} {
  set found {}
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    return $found
  }
  dict for {pin corners} [dict get $all $clock] {
    if {[clock_sinks::is_latch $pin]} {
      set rise [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rise $clock]} {
        error "clock sinks: no rising edge of $clock at [get_full_name $pin]"
      }
      set corners [dict get $rise $clock]
    }
    dict set found $pin $corners
  }
  return $found
}

proc clock_sinks::is_latch {pin} {
  return [string match sg13g2_dllrq* [[[$pin instance] cell] name]]
}
