# propagated clocks
# the port budgets count from the built tree's mean register arrival, so the constraints are read again now
set ::clock_tree_built 1
source $::env(AUDE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock arrival at a pin, slow corner, rising edge
proc sram_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  foreach {clock corners} $found {
    if {[dict exists $corners slow]} { return [dict get $corners slow] }
    return [lindex [dict values $corners] 0]
  }
  return ""
}

# taps of the core tree
# a pin that must see the core clock at a set time hangs on a net of the tree below root, reached through a short
# chain of repeaters; the net is chosen by its arrival plus the estimated delay of the repeaters, and the search
# never passes a clock gate
# hook scripts are sourced inside a procedure, so the settings the procedure below shares are global
set ::repeater_delay 0.12e-9
set ::repeater_span 300.0
set ::tap_index 0

# outputs of the tree's buffers below a net, found through buffers and inverters only
proc tree_buffers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found $output
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc hang_on_tree {loads root target prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign [[lindex $loads 0] getAvgXY] ok pin_x pin_y
  set candidates [tree_buffers_below $root]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { lappend candidates $iterm }
  }
  set best ""
  set best_cost 1e9
  foreach output $candidates {
    lassign [$output getAvgXY] ok x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [sram_clock_arrival [[$output getInst] getName]/[[$output getMTerm] getName]]
    if {$arrival eq ""} continue
    set stages [expr {int(ceil($distance / $::repeater_span)) + 1}]
    set estimate [expr {$arrival + $stages * $::repeater_delay}]
    set cost [expr {abs($estimate - $target) * 1e9 + $distance / 5000.0}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
      set best_stages $stages
    }
  }
  if {$best eq ""} {
    foreach load $loads { $load connect $root }
    return "no tap in the tree of [$root getName], back on it"
  }
  lassign [$best getAvgXY] ok from_x from_y
  set driver_net [$best getNet]
  for {set stage 1} {$stage <= $best_stages} {incr stage} {
    set fraction [expr {double($stage) / $best_stages}]
    set name ${prefix}_${::tap_index}_$stage
    set tap [odb::dbInst_create $block $tap_master $name]
    $tap setLocation [expr {int($from_x + ($pin_x - $from_x) * $fraction)}] [expr {int($from_y + ($pin_y - $from_y) * $fraction)}]
    $tap setPlacementStatus PLACED
    # the net takes its own name, because a netlist simulator refuses a net and an instance of one name
    set tap_net [odb::dbNet_create $block ${name}_clock]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $driver_net
    [$tap findITerm X] connect $tap_net
    set driver_net $tap_net
  }
  foreach load $loads { $load connect $driver_net }
  incr ::tap_index
  return "on [[$best getNet] getName] through $best_stages repeaters"
}

set core_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]

# sram early taps
# each SRAM is clocked about 1 ns ahead of the mean register arrival from its own tree, never below a clock gate
# that it was not behind. This session's measure came within 0.33 ns of the routed tree in run r09 (register mean
# 3.33 ns against 3.65 ns), and the 1.5 ns asked for there gave the window SRAMs 1.46 to 1.62 ns
set early_offset 1.0e-9
set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}
dict for {key pins} $groups {
  lassign $key inst_name net_name
  set sram [$block findInst $inst_name]
  set loads {}
  foreach pin_name $pins { lappend loads [$sram findITerm $pin_name] }
  set result [hang_on_tree $loads [$block findNet $net_name] [expr {$core_mean - $early_offset}] sram_clock_tap]
  puts "cts_post: $inst_name [join $pins ,] $result"
}

# test clock taps
# in test mode the ring and lane muxes take the clock from a tap of the core tree placed so that their registers
# see it at about the core registers' mean arrival; the tap must come early by the domain's own tree below its mux
# (cts_pre.tcl took the A1 pins off the tree, so the search starts at the net they were on, the tree's root)
set test_clock_domains {u_ring_clk_mux.u_mux ring_clk u_lane0_clk_mux.u_mux lane0_clk u_lane1_clk_mux.u_mux lane1_clk
                        u_lane2_clk_mux.u_mux lane2_clk u_lane3_clk_mux.u_mux lane3_clk}
foreach entry $::test_clock_pins {
  lassign $entry mux net_name
  set clock [dict get $test_clock_domains $mux]
  set test_input [[$block findInst $mux] findITerm A1]
  set root [$block findNet $net_name]
  set domain_mean [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  set mux_arrival [sram_clock_arrival $mux/A0]
  set target [expr {$core_mean - $domain_mean + $mux_arrival}]
  set result [hang_on_tree [list $test_input] $root $target test_clock_tap]
  puts [format "cts_post: %s/A1 %s, target %.3f ns" $mux $result [expr {$target * 1e9}]]
}
# wide tree nets
# the tree builder put 16 leaf buffers straight under the root of each lane tree (run r07), against the Liberty
# fanout limit of 8; every load of such a net moves behind one of a set of new buffers, eight loads each, so all its
# sinks see the same added stage
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_index 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue
  set placed {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend placed [list $x $y $load]
  }
  set placed [lsort -real -index 0 $placed]
  set split_groups [expr {int(ceil([llength $placed] / 8.0))}]
  set size [expr {int(ceil([llength $placed] / double($split_groups)))}]
  for {set group 0} {$group < $split_groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set name clock_split_${split_index}_$group
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${name}_clock]
    $split_net setSigType CLOCK
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
  }
  puts "cts_post: [$net getName] split, [llength $loads] loads behind $split_groups buffers"
  incr split_index
}

# stray sinks
# the tree builder left a few registers on upper nets of the tree far from their driver (run r09:
# u_kalman.pending[1] 730 um below its level-7 buffer, at a clock slew of 463 ps at the typical corner); each register
# more than 150 um from its driver moves to the nearest leaf net of the same tree that has room under the fanout
# limit of 8, if its buffer is nearer than the register's own driver
proc tree_name {net_name} {
  set name [string range $net_name 7 end]
  while {[regsub {^(leaf_|f_|[0-9]+_|_)} $name "" name]} {}
  return $name
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set loads 0
  set all_sinks 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match {sg13g2_buf_*} [$master getName]]} { set all_sinks 0 }
  }
  if {$driver eq "" || !$all_sinks || $loads >= 8} continue
  if {![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok x y
  dict lappend leaves [tree_name [$net getName]] [list $net $x $y $loads]
}
set moved_sinks 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  # only nets that also drive buffers of the tree are searched: a leaf net's registers stay where the builder put them
  set driver ""
  set drives_buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} { set drives_buffers 1 }
  }
  if {$driver eq "" || !$drives_buffers} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  set tree [tree_name [$net getName]]
  if {![dict exists $leaves $tree]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance / double($dbu) <= 150} continue
    set best -1
    set best_distance $distance
    set index 0
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf leaf_net leaf_x leaf_y leaf_loads
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_loads < 8 && $leaf_net ne $net && $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} continue
    set leaf [lindex [dict get $leaves $tree] $best]
    lassign $leaf leaf_net leaf_x leaf_y leaf_loads
    $iterm disconnect
    $iterm connect $leaf_net
    dict set leaves $tree [lreplace [dict get $leaves $tree] $best $best [list $leaf_net $leaf_x $leaf_y [incr leaf_loads]]]
    puts [format "cts_post: %s moved from %s to %s, %.0f um from its buffer" [[$iterm getInst] getName] \
      [$net getName] [$leaf_net getName] [expr {$best_distance / double($dbu)}]]
    incr moved_sinks
  }
}
puts "cts_post: $moved_sinks stray sinks moved to leaf nets"

global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# report the early offset
dict for {key pins} $groups {
  lassign $key inst_name net_name
  foreach pin_name $pins {
    set arrival [sram_clock_arrival $inst_name/$pin_name]
    if {$arrival eq ""} { puts "cts_post: $inst_name/$pin_name has no clock arrival"; continue }
    puts [format "cts_post: %s/%s arrival %.3f ns, %.3f ns ahead of the mean register arrival %.3f ns" \
      $inst_name $pin_name [expr {$arrival * 1e9}] [expr {($core_mean - $arrival) * 1e9}] [expr {$core_mean * 1e9}]]
  }
}

# the tree before repair, for comparison
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# timing repair after the tree
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# trunk rule
# nets of the tree that span more than 800 um are the trunk and take double width and spacing; at 200 um (232 nets,
# run r06) and at 400 um (94 nets) the global router ran short of tracks and began taking the rule off
create_ndr -name clock_trunk -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span < 800} continue
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "cts_post: $trunk_nets trunk nets on the double-width, double-spacing rule"
