# keep-out for the process monitor and temperature sensor: no cells, no Metal1 to Metal5
lassign $::env(FLOORPLAN_KEEP_OUT) keep_x0 keep_y0 keep_x1 keep_y1
create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
    [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]
}

# scan flops, swapped in before the grid since scan_replace fails once it is built
source $::env(FLOW_DIR)/scan_replace.tcl
