# The kit needs no taps. Rows stop beside each macro and are removed from the keep-out.
cut_rows -halo_width_x 10 -halo_width_y 10

lassign $::env(FLOORPLAN_KEEP_OUT) keep_x0 keep_y0 keep_x1 keep_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keep_x0 * $dbu || [$box yMin] >= $keep_y1 * $dbu || [$box yMax] <= $keep_y0 * $dbu} continue
  set site [$row getSite]
  set pitch [$site getWidth]
  set kept [expr {int(($keep_x0 * $dbu - [$box xMin]) / $pitch)}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$kept > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $kept $pitch
  }
}
