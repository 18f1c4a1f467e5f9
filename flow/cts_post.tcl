# Tree buffers to the middle of their loads, leaves first. The tree builder divides each gated
# tree's region evenly and fills every leaf up to eight loads, so where a gate's registers crowd
# into part of the region, a leaf buffer can stand 600 um from all six of its registers. Routed,
# that wire carried 0.5 pF and gave 0.77 ns of clock slew at the typical corner. The buffers
# above the leaves then follow their moved loads. A buffer with a single tree buffer as its load
# repeats a long wire and keeps its place.
proc tree_loads {buffer} {
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc tree_height {buffer} {
  if {[dict exists $::tree_heights $buffer]} {
    return [dict get $::tree_heights $buffer]
  }
  set height 0
  foreach load [tree_loads $buffer] {
    if {[string match clkbuf_* [$load getName]]} {
      set height [expr {max($height, [tree_height $load] + 1)}]
    }
  }
  dict set ::tree_heights $buffer $height
  return $height
}
set ::tree_heights {}
set order {}
foreach buffer [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$buffer getName]]} {
    lappend order [list [tree_height $buffer] $buffer]
  }
}
set moved 0
foreach entry [lsort -integer -index 0 $order] {
  set buffer [lindex $entry 1]
  set loads [tree_loads $buffer]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "clock tree: $moved buffers moved to the middle of their loads"

# Root buffers next to their clock gate. A clock gate comes in one drive strength, and the tree
# builder puts the root buffers of a gated tree at the centre of its registers, up to a millimetre
# away. Routed, a gate took 1.6 ns and a 1.8 ns slew over that wire, twice on the engine's paths.
# Moved next to the gate, a sg13g2_buf_16 drives the long wire instead.
# The SPI and trace port B multiplexers are treated alike. Their mux2_2 drove the wire to the
# domain's root buffer in 0.58 to 0.62 ns at the slow corner (record 023), which left the SPI and
# port B registers the latest on the test clock, up to 0.21 ns after the core's latest.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm GCLK] getNet]
  } elseif {[$gate getName] in {u_core.u_clocks.u_spi_mux.u_cell u_core.u_clocks.u_trace_metric_mux.u_cell
                                u_core.u_clocks.u_trace_phase_mux.u_cell}} {
    set net [[$gate findITerm X] getNet]
  } else continue
  if {$net eq "NULL"} continue
  set box [$gate getBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    $load setLocation [$box xMax] [$box yMin]
    $load setPlacementStatus PLACED
    incr moved
  }
}
puts "clock gates: $moved root buffers moved next to their gate or multiplexer"
detailed_placement

# Test-mode taps of the domain multiplexers one level down, on the nearest quadrant buffer of
# their group. On the group root the ADC receiver's registers arrived up to 0.77 ns and port
# B's up to 0.66 ns before the test clock's mean of 2.77 ns at the slow corner (record 019), and
# at the leaves a whole tree late. The SPI registers, whose mean was 3.02 ns on the root, keep
# their tap there.
set moved 0
foreach mux [$block getInsts] {
  if {![string match "u_core.u_clocks.u_*_mux.u_cell" [$mux getName]]} continue
  if {[$mux getName] eq "u_core.u_clocks.u_spi_mux.u_cell"} continue
  set input [$mux findITerm A1]
  set net [$input getNet]
  if {$net eq "NULL" || ![regexp {^clock_group(\d)_root_net} [$net getName] -> group]} continue
  lassign [$mux getLocation] mux_x mux_y
  set nearest NULL
  set least 0
  foreach buffer [$block getInsts] {
    if {![regexp "^clock_group${group}_(north|south)_(west|east)\\d+$" [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$nearest eq "NULL" || $distance < $least} {
      set nearest $buffer
      set least $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "clock taps: no quadrant buffer of group $group for [$mux getName]"
  }
  $input disconnect
  $input connect [[$nearest findITerm X] getNet]
  puts "clock taps: [$mux getName] on [$nearest getName]"
  incr moved
}
if {$moved != 4} {
  error "clock taps: $moved multiplexers moved, 4 expected"
}

# Far registers to the nearest leaf buffer of their own tree and level, where it has room below
# Liberty's fanout limit of 8. The tree builder can hang registers from two places on one leaf: in
# record 025 a leaf held four SPI registers and two others 600 um south of them, and their clone
# at the centre gave 0.25 ns of clock slew at the typical corner. A leaf's tree is the root net
# above its chain of tree buffers, so a register that moves keeps its gates and its depth.
proc tree_key {buffer} {
  set depth 0
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} break
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return "[$net getName] $depth"
}
proc register_load {iterm} {
  set load [$iterm getInst]
  return [expr {[$iterm isInputSignal] && ![[$load getMaster] isBlock]
                && ![string match clk* [$load getName]] && ![string match clock_* [$load getName]]}]
}
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set units [$block getDbUnitsPerMicron]
set leaves {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[register_load $iterm]} {
      incr registers
    }
  }
  if {!$registers} continue
  set key [tree_key $buffer]
  if {$key ne ""} {
    dict lappend leaves $key $buffer
  }
}
set joined 0
dict for {key buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    set left 0
    foreach iterm [$net getITerms] {
      if {![register_load $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) <= 200 * $units} continue
      set nearest NULL
      set least 0
      foreach other $buffers {
        if {$other eq $buffer} continue
        set other_net [[$other findITerm X] getNet]
        if {[input_count $other_net] >= 8} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance <= 200 * $units && ($nearest eq "NULL" || $distance < $least)} {
          set nearest $other
          set least $distance
        }
      }
      if {$nearest eq "NULL"} continue
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      incr joined
      incr left
    }
    # the leaf back to the middle of the registers it keeps
    if {$left} {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count} {
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
      }
    }
  }
}
puts "clock tree: $joined far registers joined a nearer leaf of their own tree and level"

# Far registers on a clone of their leaf buffer, driven from the same net, so that they keep
# their tree depth. Where a leaf's registers straddle a macro, the leaf buffer is legalized on
# one side of it. Record 019 had the register file's ref_freq flops 380 um from their leaf buffer,
# on 0.29 pF of wire, at 0.26 ns of clock slew at the typical corner. A buffer below the leaf
# instead made those flops the latest sinks, and the balance lifted the whole core clock 0.23 ns.
set split 0
set crowded 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [string match clk* [$load getName]] || [string match clock_* [$load getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 200 * $units} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} continue
  # The clone is one more load on the leaf buffer's input net, which Liberty's fanout limit of 8
  # binds. Record 021 cloned two leaves whose parent already drove eight, and sign-off's fanout
  # check failed on both parents.
  set parent [[$buffer findITerm A] getNet]
  if {[llength [lmap iterm [$parent getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]] >= 8} {
    incr crowded
    continue
  }
  set x [expr {double($sum_x) / [llength $far]}]
  set y [expr {double($sum_y) / [llength $far]}]
  # by odb, since the resizer's insert_buffer stops on the tree builder's parasitics (EST-0104)
  set inst [odb::dbInst_create $block [$buffer getMaster] clkbuf_far_$split]
  set far_net [odb::dbNet_create $block clknet_far_$split]
  $far_net setSigType CLOCK
  [$inst findITerm A] connect [[$buffer findITerm A] getNet]
  [$inst findITerm X] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr split
}
global_connect
puts "clock tree: $split far register groups on a clone of their leaf buffer, $crowded left where the parent drives eight"
detailed_placement

# Port budgets follow the built tree, so the constraints are read again, then setup and hold
# are repaired as the stock step would have.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
