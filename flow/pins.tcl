set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set keep_out [expr {$die_height / 3.0}]
set corner_gap 40.0

# ports whose names match, bus bits from the most significant down
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${pattern}\$" $name]} continue
    set index -1
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
  }
  if {![llength $found]} {
    utl::error FLW 901 "no port matches $pattern"
  }
  return [lmap entry [lsort -index 0 [lsort -integer -decreasing -index 1 $found]] {lindex $entry 2}]
}

# spread pins evenly along one edge between two coordinates, the first name nearest the lower one
proc place_edge {edge names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge in {west east}}]
  set layer_name [expr {$vertical ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [expr {$vertical ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
  set width [expr {[$layer getWidth] / double($dbu)}]
  set pitch [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    set along [expr {($origin + round(($position * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list 1.0 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 1.0 $width] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 1.0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# lanes on the west edge above the keep-out, lane 0 at the top, each clock in the middle of its lane
set lane_span [expr {($die_height - $corner_gap - $keep_out - $corner_gap) / 4.0}]
foreach lane {0 1 2 3} {
  set data [ports "lane${lane}_data\\\[\[0-9\]+\\\]"]
  set names [concat [ports lane${lane}_rst_n] [lrange $data 0 5] [ports lane${lane}_clk] [lrange $data 6 end] \
    [ports lane${lane}_frame]]
  set top [expr {$die_height - $corner_gap - $lane * $lane_span}]
  place_edge west [lreverse $names] [expr {$top - $lane_span}] $top
}

# east edge: canceller 0 above the reference, canceller 1 below it
set names [concat \
  [ports cancel0_valid] [ports {cancel0_data\[[0-9]+\]}] \
  [ports ref_tready] [ports ref_tvalid] [ports ref_tdest] [ports ref_tuser] [ports {ref_tdata\[[0-9]+\]}] \
  [ports cancel1_valid] [ports {cancel1_data\[[0-9]+\]}]]
place_edge east [lreverse $names] $corner_gap [expr {$die_height - $corner_gap}]

# north edge: core clock at the centre, the ring beside it, the test ports beside the ring
set north_pitch 10.0
set names [concat \
  [ports {scan_out\[[0-9]+\]}] [ports {scan_in\[[0-9]+\]}] [ports scan_en] [ports test_mode] \
  [ports {ring_out_data\[[0-9]+\]}] [ports ring_out_frame] [ports {ring_in_data\[[0-9]+\]}] [ports ring_in_frame] \
  [ports ring_rst_n] [ports ring_clk] [ports core_rst_n] [ports core_clk]]
set east_end [expr {$die_width / 2.0 + $north_pitch / 2.0}]
place_edge north $names [expr {$east_end - $north_pitch * [llength $names]}] $east_end

# every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "port [$bterm getName] has no pin side"
  }
}
