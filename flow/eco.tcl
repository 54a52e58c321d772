set out [file rootname $::env(ECO_OUT)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set spef [file rootname $::env(ECO_SPEF)]
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
source $platform/setRC.tcl
# a net that the ECO changes is timed by its placement estimate until it is routed, and the ECO's reroutes come out
# longer than that estimate: in run r12b, nets rerouted by the two ECO rounds read a median of 1.11 to 1.14 and a 90th
# percentile of 1.42 to 1.61 times their estimate once extracted (nets estimated over 100 fF: 1.19 and 1.82), where
# the router's own nets read 1.00 and 1.24. The estimate of a changed net is scaled by ECO_DETOUR, so that a repair
# that holds on the estimate still holds once rerouted; nets that the ECO leaves alone keep their extracted wires.
set detour $::env(ECO_DETOUR)
set handle [open $platform/setRC.tcl]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> wire_r wire_c]} {
  error "no signal wire RC in $platform/setRC.tcl"
}
close $handle
set_wire_rc -signal -resistance [expr {$wire_r * $detour}] -capacitance [expr {$wire_c * $detour}]
puts "eco: changed nets estimated at $detour times the platform's signal wire RC"
# the platform keeps these out of synthesis and repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
# the port budgets count from the built tree's mean register arrival
set ::clock_tree_built 1

set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the router's netlist and placement
set router_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set router_pins [$net getName] [net_pins $net]
}
set router_cells [dict create]
foreach inst [$block getInsts] {
  dict set router_cells [$inst getName] [cell_state $inst]
}

# nets whose pins differ from the router's, or that reach a new, resized or moved cell
proc changed_nets {} {
  global block router_pins router_cells
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $router_cells $name] || [dict get $router_cells $name] ne [cell_state $inst]} {
      dict set changed_cells $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $router_pins $name] || [dict get $router_pins $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed_cells [file dirname $pin]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# the timer holds the constraints of one mode at a time, so a mode is read afresh with the routed parasitics, and
# the nets that the ECO has changed are estimated from placement
proc read_mode {sdc {suffix ""}} {
  global spef
  sta::clear_sta
  # the sign-off SDC helper keeps its own record of the input delays that have a reference pin, which clear_sta
  # has deleted together with the rest of the constraints
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow ${spef}_slow$suffix.spef
  read_spef -corner fast ${spef}_fast$suffix.spef
  foreach net [changed_nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# fanout by the Liberty's limit of 8, clock nets included; antenna diodes are no load
proc fanout_misses {} {
  global block
  set misses 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      puts "eco: [$net getName] drives $loads loads ([$net getSigType])"
      incr misses
    }
  }
  return $misses
}

proc eco_report {when} {
  puts "eco: $when ([clock format [clock seconds] -format %H:%M:%S])"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco: $when, slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
    fanout [fanout_misses]"
}

read_mode constraints/func.sdc
eco_report "routed"

# the router's layers and the adjustments of the global route
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental
# the SPEF stays on every net that repair leaves alone; a net that repair changes is estimated from placement,
# since the timer has no estimate from detailed routing
est::set_parasitics_src placement

# nets over the fanout of 8
# repair_design leaves a net alone while case analysis holds it constant, and the inverted test_mode net drove 12
# clock mux gates (run r12), so the loads of such a net are cut at their widest gaps in x into groups of at most 8,
# each behind a buffer at its centre
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [list [lsort -integer -index 0 $loads]]
  while {[llength [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]] > 8} {
    set largest [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $largest]} {incr index} {
      set gap [expr {[lindex $largest $index 0] - [lindex $largest [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set position [lsearch -exact $groups $largest]
    set groups [lreplace $groups $position $position [lrange $largest 0 [expr {$cut - 1}]] [lrange $largest $cut end]]
  }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -location [list $x $y] -buffer_name eco_fanout_$split -net_name eco_fanout_net_$split
    incr split
  }
  puts "eco: [$net getName], [llength $loads] loads, split over [llength $groups] buffers"
}

# clock ports straight into logic
# the own tree hangs the ring and core clock muxes on the ring_clk port itself (run r12), and sign-off wants a buffer
# between a switching port and any logic, so one goes beside the port
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match *_clk [$bterm getName]]} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf_|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $loads]} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$bterm getNet] getName] -load_pins [get_pins $loads] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 10}]] \
    -buffer_name eco_port_[$bterm getName] -net_name eco_port_net_[$bterm getName]
  puts "eco: [$bterm getName] buffered ahead of [llength $loads] loads"
}

# pins over the slew or capacitance limit on the extracted wires
# ECO_LIMIT_MARGIN reads the extracted wire capacitance that much higher for this pass alone (0.03: 3% more), since
# sign-off's own extraction reads some nets a little above this flow's (run r12c: u_farrow0.dump_log2_active[0] at
# 300.8 fF against 300 fF in sign-off, under the limit here). ECO_LIMIT_FIX says how a pin over its limit is
# repaired:
# - load (run r12c's pass): a load over the slew limit gets a buffer beside it, a driver over the capacitance limit
#   has its loads cut at the widest gap in x into two groups behind a buffer each at the group's centre, and a driver
#   of one load gets a buffer halfway to it. Trial r12d showed both parts wrong for a long net: the buffer beside a
#   slow load is itself that net's slow load, and the group's buffer at a far load leaves the driver on the long wire.
# - driver: the net's driver is repaired on its own side. A cell with a stronger size of the same function (its name
#   with a larger drive number) is resized to the next one, which raises its capacitance limit and its drive;
#   otherwise the loads are cut by their distance from the driver at the widest gap, the near ones stay on the
#   driver and the far ones go behind one sg13g2_buf_4 placed beside the driver (a single load: halfway to it); a
#   buffer or inverter already at its largest size gets an sg13g2_buf_8 halfway to the far loads instead.
# ECO_KEEP_CELLS names a file of cells, one a line, that keep their places, for an ECO whose sign-off holds a start
# database's placement (release 1.1: every cell of release 1.0's final database). Such a cell is resized only where
# the larger size fits in the free sites to its right, no buffer is removed, a resized one that still does not fit
# takes its former size back and is left alone by the repair that follows, and the legaliser never moves one; the
# ECO's own cells may be resized and moved. Unset, empty or 0: off
set keep_file [expr {[info exists ::env(ECO_KEEP_CELLS)] ? $::env(ECO_KEEP_CELLS) : ""}]
set keep_cells [expr {$keep_file ni {"" 0}}]
set kept [dict create]
if {$keep_cells} {
  set handle [open $keep_file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set kept $name 1
    }
  }
  close $handle
  puts "eco: [dict size $kept] cells of $keep_file keep their places"
}

# free width to the right of each placed cell that keeps its place, up to the next such cell or its row's end
proc right_gaps {} {
  global block kept
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]] || [$inst getPlacementStatus] eq "NONE"
        || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps [dict create]
  dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 name
      set end $x1
      if {[dict exists $segments $y]} {
        foreach segment [dict get $segments $y] {
          lassign $segment segment_x0 segment_x1
          if {$segment_x0 <= $x0 && $x0 < $segment_x1} {
            set end $segment_x1
          }
        }
      }
      if {$index + 1 < $count} {
        set end [expr {min($end, [lindex $cells [expr {$index + 1}] 0])}]
      }
      dict set gaps $name [expr {$end - $x1}]
    }
  }
  return $gaps
}

set limit_margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) : 0.0}]
set limit_fix [expr {[info exists ::env(ECO_LIMIT_FIX)] ? $::env(ECO_LIMIT_FIX) : "load"}]
if {$limit_fix ni {load driver}} {
  utl::error FLW 932 "ECO_LIMIT_FIX is $limit_fix, not load or driver"
}
if {$limit_margin > 0} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${spef}_$corner.spef]
    set text [read $handle]
    close $handle
    if {![regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT [expr {$scale * (1.0 + $limit_margin)}] PF" text]} {
      utl::error FLW 933 "no C_UNIT line in ${spef}_$corner.spef"
    }
    set handle [open ${spef}_${corner}_margin.spef w]
    puts -nonewline $handle $text
    close $handle
    unset text
  }
  read_mode constraints/func.sdc _margin
  puts "eco: limits read with the extracted capacitance [expr {100.0 * $limit_margin}]% higher"
} else {
  foreach net [changed_nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
report_check_types -max_slew -max_capacitance -violators -no_line_splits > ${out}_limits.rpt
set section ""
set slew_pins {}
set cap_pins {}
set stream [open ${out}_limits.rpt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} continue
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    if {$section eq "slew"} { lappend slew_pins $pin } else { lappend cap_pins $pin }
  }
}
close $stream
if {[llength $slew_pins] != [sta::max_slew_violation_count] || [llength $cap_pins] != [sta::max_capacitance_violation_count]} {
  utl::error FLW 930 "limit report read [llength $slew_pins] slew and [llength $cap_pins] capacitance pins, the timer counts\
    [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
}
# the extracted parasitics go back before any edit: est::estimate_parasitic_net stops the session with signal 11
# until the estimator has run once in it (insert_buffer and repair_timing set it up), so no net is estimated
# between a resize here and the repair below; an estimate of every net to set it up left the estimator in a state
# that repair_timing then refused (EST-0104)
if {$limit_margin > 0} {
  read_mode constraints/func.sdc
}
# pins are taken by the timer's names, since the database keeps bus brackets escaped in instance names
proc load_points {net} {
  set points {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $pin]
    }
  }
  return $points
}
foreach name [concat $slew_pins $cap_pins] {
  if {![llength [get_pins -quiet $name]]} {
    utl::error FLW 931 "pin $name of the limit report not found"
  }
}

set count 0
if {$limit_fix eq "load"} {
  foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slew_$count \
      -net_name eco_slew_net_$count
    incr count
  }
  foreach name $cap_pins {
    set pin [get_pins -quiet $name]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set loads [load_points $net]
    if {![llength $loads]} continue
    # a single load gets its buffer halfway along
    if {[llength $loads] == 1} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lassign [lindex $loads 0] load_x load_y load_pin
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $load_pin \
        -location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]] \
        -buffer_name eco_cap_$count -net_name eco_cap_net_$count
      incr count
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    foreach group [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins [lmap load $group {lindex $load 2}] \
        -location [list $x $y] -buffer_name eco_cap_$count -net_name eco_cap_net_$count
      incr count
    }
  }
} else {
  # the nets to repair, each once, by the name of its driving pin
  set drivers [dict create]
  foreach name [concat $slew_pins $cap_pins] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] 1
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] 1
    } else {
      puts "eco: $name is driven by a port or by [llength $driver] pins, left to sign-off"
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "eco: $name drives a clock net, left to sign-off"
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set stronger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
      foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */$stem$size]] && "$stem$size" ni $dont_use} {
          set stronger $stem$size
          break
        }
      }
    }
    if {$stronger ne "" && $keep_cells && [dict exists $kept [$inst getName]]} {
      set growth [expr {[[[ord::get_db] findMaster $stronger] getWidth] - [[$inst getMaster] getWidth]}]
      set gaps [right_gaps]
      if {![dict exists $gaps [$inst getName]] || $growth > [dict get $gaps [$inst getName]]} {
        puts "eco: $name, no room for $stronger beside [$inst getName], which keeps its place"
        set stronger ""
      }
    }
    if {$stronger ne ""} {
      replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] [lindex [get_lib_cells */$stronger] 0]
      puts "eco: $name, $master resized to $stronger"
      incr resized
      continue
    }
    set loads [load_points $net]
    if {![llength $loads]} continue
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set repeater [expr {[$lib_cell is_buffer] || [$lib_cell is_inverter]}]
    lassign [$iterm getAvgXY] found x y
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] load_x load_y load_pin
      set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
      set far [list $load_pin]
    } else {
      set loads [lsort -integer -index 3 [lmap load $loads {
        list {*}$load [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
      }]]
      set cut 1
      set widest -1
      for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index 3] - [lindex $loads [expr {$index - 1}] 3]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $index
        }
      }
      set group [lrange $loads $cut end]
      set far [lmap load $group {lindex $load 2}]
      # beside the driver, 10 um from it towards the far group's centre; where the driver is itself a buffer or an
      # inverter at its largest size, the long wire is what is slow, so the buffer goes halfway to that centre
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set length [expr {max(1.0, hypot($centre_x - $x, $centre_y - $y))}]
      set step [expr {$repeater ? 0.5 : min(1.0, 10.0 * $dbu / $length)}]
      set location [list [expr {($x + $step * ($centre_x - $x)) / $dbu}] [expr {($y + $step * ($centre_y - $y)) / $dbu}]]
    }
    insert_buffer -buffer_cell [expr {$repeater ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -net [get_full_name $net] \
      -load_pins $far -location $location -buffer_name eco_limit_$count -net_name eco_limit_net_$count
    puts "eco: $name, [llength $far] of [llength $loads] loads behind a buffer at $location"
    incr count
  }
  puts "eco: [dict size $drivers] drivers repaired on their side, $resized of them resized"
}
puts "eco: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins over their limits, $count buffers"

# repair_design counts antenna diodes as fanout, which the Liberty's limit of 8 and sign-off do not, and splits such
# nets behind new buffers: in run r12b's second round its 6 buffers on 29 nets took the estimated setup slack from
# -0.44 to -1.33 ns, and one of them (a sg13g2_buf_2 whose loads span 490 x 560 um) read 471 fF once rerouted, on the
# worst path that sign-off found. Where ECO_REPAIR_DESIGN is 0, the limits rest on the pass above alone.
# ECO_SIZE_ONLY 1 keeps setup repair to resizing: no new buffer, clone or pin swap, so that no net is added and the
# nets that move keep their loads, and the round's result depends less on how its new nets are rerouted
set setup_args {}
if {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)} {
  set setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap}
  puts "eco: setup repair by resizing only"
}
# with ECO_KEEP_CELLS no buffer of the start is removed. A cell of the start is not held at its size ahead of the
# repair: with dont_touch on the 59,108 cells of the ECO's first round that had no free site to their right,
# repair_design stopped with RSZ-3006 where it buffered a net with such a load (ODB-1211)
if {$keep_cells && "-skip_buffer_removal" ni $setup_args} {
  lappend setup_args -skip_buffer_removal
}
if {$keep_cells} {
  puts "eco: no buffer of those cells is removed"
}
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  eco_report "after repair_design"
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose {*}$setup_args
eco_report "after setup repair"
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "after hold repair"

# hold in shift and in capture at both corners
foreach mode {shift capture} {
  read_mode constraints/$mode.sdc
  eco_report "$mode"
  repair_timing -hold -hold_margin 0.05 -verbose
  eco_report "$mode after hold repair"
}

# functional timing again, after the test-mode hold buffers
read_mode constraints/func.sdc
eco_report "func after the test modes"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose {*}$setup_args
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "func after repair"

# cells that keep their places and were resized and no longer fit where they stand: the resized cell overlaps another
# such cell, a macro or its halo, or a hard placement blockage, or leaves its row
proc unfit_cells {} {
  global block router_cells kept
  set by_row [dict create]
  set large {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend large [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    if {![dict exists $kept $name] || ![dict exists $router_cells $name]} continue
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[lindex [dict get $router_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set unfit {}
  foreach inst $resized {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set fits 0
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1
      if {$row_y0 == $y0 && $row_x0 <= $x0 && $x1 <= $row_x1} {
        set fits 1
        break
      }
    }
    foreach entry [dict get $by_row $y0] {
      lassign $entry other_x0 other_x1 other
      if {$other ne $name && $other_x0 < $x1 && $other_x1 > $x0} {
        set fits 0
      }
    }
    foreach other $large {
      lassign $other other_x0 other_y0 other_x1 other_y1
      if {$other_x0 < $x1 && $other_x1 > $x0 && $other_y0 < $y1 && $other_y1 > $y0} {
        set fits 0
      }
    }
    if {!$fits} {
      lappend unfit $inst
    }
  }
  return $unfit
}

# with ECO_KEEP_CELLS, an unfit cell takes its former size back. Setup is then repaired by resizing alone, with every
# cell sent back so far held at its size (dont_touch only while no buffer is inserted, since a buffer before a held
# load stops the resizer with RSZ-3006), and hold without the hold; three passes at most, the last without a repair.
# A trial of run r16 also put a buffer of the chosen drive beside each unfit driver for its loads, while the ECO's
# own cells were held in place too: its first round read -1.22 ns once rerouted, against -0.77 ns without the buffers
if {$keep_cells} {
  set held {}
  for {set pass 1} {1} {incr pass} {
    set unfit [unfit_cells]
    if {![llength $unfit]} break
    foreach inst $unfit {
      set former [lindex [dict get $router_cells [$inst getName]] 0]
      puts "eco: [$inst getName] no longer fits as [[$inst getMaster] getName], back to $former"
      $inst swapMaster [[ord::get_db] findMaster $former]
      if {$inst ni $held} {
        lappend held $inst
      }
    }
    puts "eco: pass $pass, [llength $unfit] resized cells back to their former size"
    if {$pass == 3} break
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    repair_timing -hold -hold_margin 0.05 -verbose
    eco_report "func after pass $pass of keeping cells in place"
  }
  if {[llength [unfit_cells]]} {
    utl::error FLW 934 "resized cells that keep their places still do not fit"
  }
}

# legalise only the new and resized cells: every other cell is locked while the placer runs; with ECO_KEEP_CELLS,
# the cells that keep their places are locked, resized or not, and no other cell is, since a resized one of them may
# have grown over an ECO cell (run r16's first attempt stopped here with one overlap of two locked cells)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $router_cells $name]
      && ($keep_cells ? [dict exists $kept $name] : [dict get $router_cells $name] eq [cell_state $inst])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
if {$keep_cells} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict exists $router_cells $name]
        && [lrange [dict get $router_cells $name] 1 end] ne [lrange [cell_state $inst] 1 end]} {
      puts "eco: [$inst getName] moved"
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 935 "$moved cells that keep their places moved"
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict exists $router_cells $name]
        && [lindex [dict get $router_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: every cell that keeps its place is in it, $resized of them resized in this round"
}

# wires off the changed nets only; every other net keeps the router's wires and patches
set changed [changed_nets]
# the router takes up the kept wires of a net with a non-default rule badly: the six clock trunk nets that run
# r10e's first round left alone came out of it open, with 15 minimum-area misses, so they are routed afresh
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed} {
    lappend changed $net
  }
}
set unwired 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [llength $changed] changed nets, wires taken off $unwired of them"
global_route -end_incremental -allow_congestion

# an untouched net whose pin lost its access point to a new neighbour stops the router with DRT-1231; that net's
# wires come off too and the router runs again
set route_args [list -output_drc ${out}_drc.rpt -or_seed 17 -droute_end_iter 64 -verbose 1]
set route_log ${out}_route.log
proc route_changed_nets {} {
  global block route_args route_log
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
      puts "eco: detailed_route took [expr {[clock seconds] - $start}] s"
      return
    }
    set handle [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $handle]]
    close $handle
    if {$attempt > 3 || ![llength $pins]} {
      error "detailed_route failed: $message"
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "eco: $pin has no access point, wires taken off [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

route_changed_nets
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  route_changed_nets
  incr rounds
}
check_antennas -report_file ${out}_antennas.log

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# the database is written ahead of any extraction, which would drop the router's patches
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${out}.spef
read_spef ${out}.spef
eco_report "after routing, nominal extraction"
# the same with the corner scaling of flow/extract.tcl, which sign-off also applies
set handle [open ${out}.spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "no C_UNIT line in ${out}.spef"
  }
  set handle [open ${out}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
unset text scaled
read_spef -corner slow ${out}_slow.spef
read_spef -corner fast ${out}_fast.spef
eco_report "after routing, corner extraction"
