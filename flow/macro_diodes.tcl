# The SRAMs' abstracts carry their input gates' area but not the metal inside the macro, which
# takes up to 41% of the antenna limit, and their output drivers join the top's wires only through
# the macro's own metal. check_antennas therefore passes nets that break the rule in the GDS. Each
# SRAM input gets an sg13g2_antennanp beside its pin, and each gate that an SRAM output drives gets
# one beside it. A later repair that buffers such a net at its SRAM pin leaves the diode on the far
# side, so the stages after global route add one again to every SRAM net that has none. The caller
# legalizes the new diodes.
namespace eval macro_diodes {
  variable count 0
}

# Beside the pin, outside the macro's edge. The rows stop short of each macro by its halo, and
# legal placement takes the diode to the nearest row.
proc macro_diodes::pin_place {macro_box pin_box width height} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
  set to_south [expr {[$pin_box yMin] - [$macro_box yMin]}]
  set to_north [expr {[$macro_box yMax] - [$pin_box yMax]}]
  set to_west [expr {[$pin_box xMin] - [$macro_box xMin]}]
  set to_east [expr {[$macro_box xMax] - [$pin_box xMax]}]
  set nearest [tcl::mathfunc::min $to_south $to_north $to_west $to_east]
  if {$nearest == $to_south} {
    set y [expr {[$macro_box yMin] - $height}]
  } elseif {$nearest == $to_north} {
    set y [expr {[$macro_box yMax]}]
  } elseif {$nearest == $to_west} {
    set x [expr {[$macro_box xMin] - $width}]
  } else {
    set x [expr {[$macro_box xMax]}]
  }
  return [list $x $y]
}

proc macro_diodes::has_diode {net master} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      return 1
    }
  }
  return 0
}

proc macro_diodes::add_one {block master net x y} {
  variable count
  set name "macro_diode_[incr count]"
  while {[$block findInst $name] ne "NULL"} {
    set name "macro_diode_[incr count]"
  }
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# diodes on the SRAM nets that have none; returns the counts at inputs and at loads
proc macro_diodes::add {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set inputs 0
  set loads 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [has_diode $net $master]} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lassign [pin_place $macro_box [$iterm getBBox] $width $height] x y
        add_one $block $master $net $x $y
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isOutputSignal] || [[$load_inst getMaster] isBlock]} continue
          set load_box [$load_inst getBBox]
          add_one $block $master $net [$load_box xMax] [$load_box yMin]
          incr loads
        }
      }
    }
  }
  return [list $inputs $loads]
}
