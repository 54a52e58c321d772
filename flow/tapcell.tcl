# rows stop one halo short of every macro
cut_rows -halo_width_x 20 -halo_width_y 20

# rows in the keep-out
# cut_rows leaves rows under placement blockages, so every row that comes within a micron of the keep-out is
# rebuilt from the first site past its east edge; a row whose rail touched the keep-out would lose that rail to
# the grid's obstruction
set block [ord::get_db_block]
set clearance [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set keep_out [$blockage getBBox]
  set top [expr {[$keep_out yMax] + $clearance}]
  set east [expr {[$keep_out xMax] + $clearance}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= [$keep_out yMin]} continue
    if {[$box xMin] >= $east || [$box xMax] <= [$keep_out xMin]} continue
    set site [$row getSite]
    set width [$site getWidth]
    set start [expr {[$box xMin] + (($east - [$box xMin] + $width - 1) / $width) * $width}]
    set sites [expr {([$box xMax] - $start) / $width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $width
    }
  }
}
