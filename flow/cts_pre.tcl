# sram clock pins
# the SRAMs are clocked about 1 ns ahead of the registers from a tap of the tree, so their clock pins leave the
# tree builder's sinks here and cts_post.tcl connects them again
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# core clock test mux beside its pin
# the placer put the mux near the middle of the core clock's sinks, about 1.4 mm from the pin (run r08: the pin's
# net carried 0.37 pF and 0.5 ns of slew into the mux); it stands in the top row under the pin now, fixed, and the
# tree grows from there
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm core_clk] getBBox]
set mux [$block findInst u_core_clk_mux.u_mux]
set row [lindex [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] 0 0]
set site_width [[$row getSite] getWidth]
set row_x [[$row getBBox] xMin]
set mux_x [expr {$row_x + (([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$mux getMaster] getWidth] / 2 - $row_x) / $site_width * $site_width}]
$mux setOrient [$row getOrient]
$mux setLocation $mux_x [[$row getBBox] yMin]
$mux setPlacementStatus FIRM
detailed_placement
puts [format "cts_pre: u_core_clk_mux.u_mux at (%.2f, %.2f), core_clk pin at (%.2f, %.2f)" \
  [expr {$mux_x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] \
  [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
