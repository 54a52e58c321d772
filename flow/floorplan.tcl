set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# area with every flop counted at its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# outline
# the core is sized for the starting utilisation, and the die around it is 3:2 with the core margin on every side;
# the core origin is the first site corner past the margin, so the cells' pins meet the tracks
set utilisation 0.54
set aspect 1.5
set margin 15.0
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilisation}]
set height_target [expr {(2.0 * $margin_x - 2.0 * $aspect * $margin_y \
  + sqrt(pow(2.0 * $aspect * $margin_y - 2.0 * $margin_x, 2) + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set core_height [expr {round($height_target / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

# cells left placed by tie repair lie in the old outline
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

source $::env(SCAN_TCL)

# keep-out of the clock synthesizer
# the southwest square, a third of the die height on a side, takes no cells and no wires below TopMetal1
set keep_out [expr {round($die_height / 3.0 * $dbu)}]
odb::dbBlockage_create $block 0 0 $keep_out $keep_out
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $keep_out $keep_out
}

# starting utilisation
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
  } else {
    set scan_area [expr {$scan_area + [area_um2 [$inst getMaster]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set keep_out_um [expr {$keep_out / double($dbu)}]
set keep_out_core [expr {($keep_out_um - $margin_x) * ($keep_out_um - $margin_y)}]
set used [expr {$scan_area + $macro_area}]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um, margins %.2f/%.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin_x $margin_y]
puts [format "floorplan: cells %.0f um2 (predicted with scan twins %.0f), macros %.0f um2" \
  $scan_area $cell_area $macro_area]
puts [format "floorplan: utilisation %.2f%% of the core, %.2f%% of the core less the keep-out (%.0f um square)" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * $used / ($core_area - $keep_out_core)}] $keep_out_um]
if {abs($scan_area - $cell_area) > 0.001 * $cell_area} {
  utl::error FLW 900 "scan replacement changed the cell area from the predicted $cell_area to $scan_area um2"
}

source [file join [file dirname [info script]] pins.tcl]
