# Repairs on global-route parasitics. Timing a changed net on global routing makes the resizer
# reroute it at once, one net at a time, which ran for over half an hour here. So every net's
# parasitics are written to a file and read back, and the resizer estimates only the nets that it
# changes from placement, under an incremental route that takes them all at the end.
namespace eval incremental {
  variable cells {}
}

proc incremental::start {folder} {
  variable cells
  set block [ord::get_db_block]
  file mkdir $folder
  estimate_parasitics -global_routing -spef_file $folder/global_route.spef
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $folder/global_route_$corner.spef
  }
}

# Cells that kept their place and master are locked, so that only new and resized cells move.
# Returns the count of cells added since the start.
proc incremental::finish {} {
  variable cells
  set block [ord::get_db_block]
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"
              && [dict get $cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $added
}
