namespace eval scan_stitch {
  variable block
  variable dbu
  variable group_gate
  variable latch_master
  variable tie_master
  variable buffer_master
  # A change of clock branch counts as 400 um of chain wire. Against 100 um, that halves the
  # lockup latches for a few percent more wire.
  variable branch_penalty 400.0
  variable east_weight 1.0
}

proc scan_stitch::fail {message} {
  utl::error FLW 901 "scan: $message"
}

proc scan_stitch::name_of {k base} {
  return "u_core.g_scan_out\\\[$k\\\].$base"
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc scan_stitch::is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"
    && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"}]
}

# group and clock branch of a clock net as shifting sees it
# Buffers and inverters pass through. The first clock gate or clock multiplexer met is the
# branch. Every clock multiplexer selects its second input in test mode.
proc scan_stitch::trace_clock {net} {
  variable group_gate
  set branch ""
  set domain core
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list -1 none none] }
    set source [driver $net]
    if {$source eq "NULL"} { return [list -1 none none] }
    set inst [$source getInst]
    set name [$inst getName]
    if {[info exists group_gate($name)]} {
      if {$branch eq ""} { set branch $name }
      return [list $group_gate($name) $branch $domain]
    }
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_slgcp_* {
        if {$branch eq ""} { set branch $name }
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        if {$branch eq ""} { set branch $name }
        if {$domain eq "core"} { set domain $name }
        set net [[$inst findITerm A1] getNet]
      }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      default { return [list -1 $name none] }
    }
  }
  return [list -1 none none]
}

# A synchronizer's first stage takes its D, through buffers at most, from a pad, a tie cell or
# a flop of another clock domain. Such a flop must be followed in its chain by another flop.
# The chain check reads the final netlist the same way, where record 019's chain 5 ended on a
# port B pin register whose D came from its collar through two placement buffers.
proc scan_stitch::first_stage {inst domain_of} {
  upvar $domain_of domain
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set source [driver $net]
  while {$source ne "NULL" && [string match {sg13g2_buf_*} [[[$source getInst] getMaster] getName]]} {
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    set source [driver $net]
  }
  if {$source eq "NULL"} { return 0 }
  set driver_inst [$source getInst]
  set master [[$driver_inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master] || [string match sg13g2_tie* $master]} { return 1 }
  set driver_name [$driver_inst getName]
  if {[info exists domain($driver_name)] && $domain($driver_name) ne $domain([$inst getName])} { return 1 }
  return 0
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# scan-out buffer of chain k, made again where buffer removal took it out
# remove_buffers at the floorplan replaces the buffer, whose input is tied low in the RTL,
# by a tie cell on the test multiplexer's input.
proc scan_stitch::scan_out_input {k} {
  variable block
  variable buffer_master
  set buffer [$block findInst [name_of $k u_scan_out]]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    return $input
  }
  set tie ""
  set prefix [name_of $k u_scan_out_]
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]
        && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
      set tie $inst
    }
  }
  if {$tie eq ""} { fail "chain $k has neither its scan-out buffer nor the tie cell left in its place" }
  set output [[$tie findITerm L_LO] getNet]
  lassign [centre $tie] x y
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master [name_of $k u_scan_out]]
  place_near $buffer $x $y
  connect_supply $buffer
  [$buffer findITerm X] connect $output
  return [$buffer findITerm A]
}

proc scan_stitch::connect_supply {inst} {
  variable block
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL"} { $iterm connect [$block findNet $supply] }
  }
}

# lockup latch between two flops on different clock branches
# It is open while the launching clock is low, so the shifted bit is held half a cycle past
# the launching edge. It stands by the launching flop, whose leaf clock net it shares, since
# placed midway it had up to 1 ns more clock latency than the flops around it. A latch between two functional clock domains is named as such, since
# the path from it exists only in test mode, where one clock drives both domains.
proc scan_stitch::lockup {k index from to crossing} {
  variable block
  variable latch_master
  variable tie_master
  set name [expr {$crossing ? "scan_lockup_domain_chain${k}_$index" : "scan_lockup_chain${k}_$index"}]
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  lassign [centre $from] x y
  place_near $latch $x $y
  place_near $tie [expr {$x + 4 * [[$latch getMaster] getHeight]}] $y
  connect_supply $latch
  connect_supply $tie
  set reset [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

proc scan_stitch::spread {values} {
  set largest [tcl::mathfunc::max {*}$values]
  set smallest [tcl::mathfunc::min {*}$values]
  return [expr {100.0 * ($largest - $smallest) / $largest}]
}

proc scan_stitch::run {} {
  variable block
  variable dbu
  variable group_gate
  variable latch_master
  variable tie_master
  variable buffer_master

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set buffer_master [$db findMaster sg13g2_buf_2]
  foreach master {latch_master tie_master buffer_master} {
    if {[set $master] eq "NULL"} { fail "no master for $master" }
  }

  # group gates
  array unset group_gate
  for {set g 0} {$g < 4} {incr g} {
    set name "u_core.u_clocks.g_group\\\[$g\\\].u_gate.u_cell"
    if {[$block findInst $name] eq "NULL"} { fail "group gate $g ($name) not found" }
    set group_gate($name) $g
  }

  # scan flops by group and clock branch
  set flops {}
  array set domain {}
  array set branch_of {}
  array set group_of {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    lassign [trace_clock [[$inst findITerm CLK] getNet]] group branch flop_domain
    if {$group < 0} { fail "$name: clock does not trace back to a group gate (stopped at $branch)" }
    set group_of($name) $group
    set branch_of($name) $branch
    set domain($name) $flop_domain
    lappend flops $inst
  }
  for {set g 0} {$g < 4} {incr g} { set members($g) {} }
  foreach inst $flops { lappend members($group_of([$inst getName])) $inst }
  set sizes {}
  for {set g 0} {$g < 4} {incr g} { lappend sizes [llength $members($g)] }
  puts [format "scan: group flops %s, spread %.2f%% (limit 5%%)" [join $sizes " "] [spread $sizes]]
  set balance_failures {}
  if {[spread $sizes] > 5.0} {
    lappend balance_failures [format "groups differ by %.2f%%, above 5%%" [spread $sizes]]
  }

  # Each group is split at the median y, with every branch but the group's own counted at its
  # centroid, so that a branch falls into one chain except where the split cuts it.
  array set branch_sum {}
  foreach inst $flops {
    set branch $branch_of([$inst getName])
    lassign [centre $inst] x y
    if {![info exists branch_sum($branch)]} { set branch_sum($branch) {0 0 0} }
    lassign $branch_sum($branch) sx sy count
    set branch_sum($branch) [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
  }
  array set position {}
  foreach inst $flops {
    set name [$inst getName]
    set branch $branch_of($name)
    lassign $branch_sum($branch) sx sy count
    if {[info exists group_gate($branch)]} {
      set position($name) [centre $inst]
    } else {
      set position($name) [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }

  # followers: a synchronizer's first stage is followed by the flop it feeds
  array set follower {}
  array set leader {}
  array set first_stage {}
  foreach inst $flops {
    set name [$inst getName]
    set first_stage($name) [first_stage $inst domain]
    if {!$first_stage($name)} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "D"} continue
      set next [[$iterm getInst] getName]
      if {[info exists group_of($next)] && $group_of($next) == $group_of($name)} {
        set follower($name) $next
        set leader($next) $name
        break
      }
    }
  }
  # a follower sorts and splits with its first stage
  foreach next [array names leader] {
    set position($next) $position($leader($next))
  }
  puts "scan: [array size follower] synchronizer first stages, each followed by its second stage"

  set lengths {}
  for {set g 0} {$g < 4} {incr g} {
    # the south half of a group goes to chain 2g, the north half to chain 2g+1
    set keyed {}
    foreach inst $members($g) {
      set name [$inst getName]
      lassign $position($name) x y
      if {[info exists leader($name)]} {
        lassign [centre [$block findInst $leader($name)]] ox oy
        set key [list $y $oy $ox "$leader($name) follower"]
      } else {
        lassign [centre $inst] ox oy
        set key [list $y $oy $ox $name]
      }
      lappend keyed [list $key $inst]
    }
    set keyed [lsort -command compare_items $keyed]
    set half [expr {([llength $keyed] + 1) / 2}]
    if {[info exists leader([[lindex $keyed $half 1] getName])]} { incr half }
    set parts [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
    foreach part $parts offset {0 1} {
      set k [expr {2 * $g + $offset}]
      set count [llength $part]
      if {$count == 0} { fail "chain $k has no flops" }
      set order [walk $part $k branch_of follower]
      # A first stage may not end the chain. One without a follower moves back to the nearest
      # place that does not come between a first stage and its follower.
      set stage [lindex $order end]
      if {$first_stage([$stage getName])} {
        set order [lrange $order 0 end-1]
        set index [expr {[llength $order] - 1}]
        while {$index > 0 && [info exists leader([[lindex $order $index] getName])]} {
          incr index -1
        }
        if {$index <= 0} { fail "chain $k can only end on a synchronizer's first stage" }
        set order [linsert $order $index $stage]
      }
      set chain($k) $order
      lappend lengths $count
    }
  }
  # the two chains of a group within 1%, the groups themselves within 5% as above
  for {set g 0} {$g < 4} {incr g} {
    set pair [lrange $lengths [expr {2 * $g}] [expr {2 * $g + 1}]]
    if {[spread $pair] > 1.0} {
      lappend balance_failures [format "chains of group %d differ by %.2f%%, above 1%%" $g [spread $pair]]
    }
  }
  if {[llength $balance_failures]} {
    set message "[join $balance_failures {; }] (chain flops [join $lengths { }])"
    if {[info exists ::env(SCAN_UNBALANCED_OK)] && $::env(SCAN_UNBALANCED_OK)} {
      utl::warn FLW 902 "scan: $message"
    } else {
      fail $message
    }
  }

  # connect and report
  for {set k 0} {$k < 8} {incr k} {
    set scan_in [[[$block findInst u_pad_beat_$k] findITerm p2c] getNet]
    if {$scan_in eq "NULL"} { fail "beat\[$k\] pad has no core-side net" }
    set previous ""
    set net $scan_in
    set lockups 0
    set crossings 0
    set path 0
    lassign [centre [$block findInst u_pad_beat_$k]] px py
    foreach inst $chain($k) {
      lassign [centre $inst] x y
      set path [expr {$path + abs($x - $px) + abs($y - $py)}]
      set px $x
      set py $y
      # A first stage's Q must reach its second stage alone, so no lockup goes between them,
      # even where they sit on different branches of one group.
      set paired [expr {[info exists leader([$inst getName])] && $previous ne ""
        && $leader([$inst getName]) eq [$previous getName]}]
      if {$previous ne "" && !$paired && $branch_of([$previous getName]) ne $branch_of([$inst getName])} {
        incr lockups
        set crossing [expr {$domain([$previous getName]) ne $domain([$inst getName])}]
        incr crossings $crossing
        set net [lockup $k $lockups $previous $inst $crossing]
      }
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $net
      set previous $inst
      set net [[$inst findITerm Q] getNet]
    }
    set output [scan_out_input $k]
    $output connect $net
    lassign [centre [$output getInst]] x y
    set path [expr {$path + abs($x - $px) + abs($y - $py)}]
    lassign [centre [lindex $chain($k) end]] last_x last_y
    puts [format "scan: chain %d group %d flops %d lockups %d (%d between domains) path %.1f mm" $k \
      [expr {$k / 2}] [llength $chain($k)] $lockups $crossings [expr {$path / 1000.0 / $dbu}]]
    puts [format "scan: chain %d ends at (%.0f, %.0f) um" $k [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}]]
  }
}

# Nearest-neighbour walk from beat[k]'s pad. A step to another clock branch costs a lockup
# latch and counts as the given extra distance, so each branch tends to be walked in one piece.
# With the east weight at 1, a step east counts double and a step west nothing, so the walk
# sweeps from the west edge to the east one, where the scan-out buffers are. A
# synchronizer's first stage is followed straight away by the stage it feeds.
proc scan_stitch::walk {part k branch_var follower_var} {
  variable block
  variable dbu
  variable branch_penalty
  variable east_weight
  upvar $branch_var branch_of
  upvar $follower_var follower
  upvar leader leader
  set left [dict create]
  foreach item $part {
    set inst [lindex $item 1]
    lassign [centre $inst] x y
    dict set left [$inst getName] [list $x $y $branch_of([$inst getName]) $inst]
  }
  lassign [centre [$block findInst u_pad_beat_$k]] px py
  set branch ""
  set order {}
  set penalty [expr {$branch_penalty * $dbu}]
  set sweep $east_weight
  while {[dict size $left]} {
    set best ""
    set best_cost inf
    dict for {name entry} $left {
      lassign $entry x y other
      set cost [expr {abs($x - $px) + abs($y - $py) + ($other ne $branch ? $penalty : 0) + $sweep * $x}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $name
      }
    }
    if {[info exists leader($best)] && [dict exists $left $leader($best)]} {
      set best $leader($best)
    }
    while {$best ne ""} {
      lassign [dict get $left $best] px py branch inst
      lappend order $inst
      dict unset left $best
      if {[info exists follower($best)] && [dict exists $left $follower($best)]} {
        set best $follower($best)
      } else {
        set best ""
      }
    }
  }
  return $order
}

proc scan_stitch::compare_items {a b} {
  return [compare_keys [lindex $a 0] [lindex $b 0]]
}

# keys mix numbers and names
proc scan_stitch::compare_keys {a b} {
  foreach u $a v $b {
    if {[string is double -strict $u] && [string is double -strict $v]} {
      if {$u < $v} { return -1 }
      if {$u > $v} { return 1 }
    } else {
      set c [string compare $u $v]
      if {$c} { return $c }
    }
  }
  return 0
}

scan_stitch::run
