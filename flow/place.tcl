# supply pins of the port and repair buffers added since the grid was built
global_connect

# cells in the keep-out
# global placement treats a placement blockage as density only, so a driver of widely spread loads can land
# inside the keep-out; such cells move to the nearer of its north and east edges, where legalisation takes them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set keep_out [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$keep_out xMax] || [$box yMin] >= [$keep_out yMax] ||
        [$box xMax] <= [$keep_out xMin] || [$box yMax] <= [$keep_out yMin]} continue
    lassign [$inst getLocation] x y
    if {[$keep_out xMax] - [$box xMin] < [$keep_out yMax] - [$box yMin]} {
      $inst setLocation [$keep_out xMax] $y
    } else {
      $inst setLocation $x [$keep_out yMax]
    }
  }
}

source [file join [file dirname [info script]] checks.tcl]
