set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(ECO_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setup at the slow corner on the input's extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max

set released [dict create]
set handle [open $::env(ECO_KEEP_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set released $name 1
  }
}
close $handle

# The rounds judge the nets they change on placement estimates, which come out optimistic once routed next to the
# ECO's new wires, so the last round can start with paths that miss setup and only resize released cells, which
# mostly have no room to grow (run r20: the read path to u_regs.chain_word[14] at -0.077 ns). On every path within
# ECO_SETUP_MARGIN of missing, the ECO's own buffers of a path that misses come out again, and a released driver
# whose output slews over ECO_SETUP_SLEW drives its long net through a new buffer beside it instead
set margin $::env(ECO_SETUP_MARGIN)
set slew_limit $::env(ECO_SETUP_SLEW)
set buffers [dict create]
set drivers [dict create]
# the pins of a path run from its end back through the launch clock, which stays out
foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} break
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![dict exists $released $name]} {
      if {$slack < 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set buffers $name [format %.3f $slack]
      }
    } elseif {[get_property $pin slew_max] > $slew_limit} {
      dict set drivers [get_full_name $pin] [format %.3f $slack]
    }
  }
}

set nets {}
set removed [lsort [dict keys $buffers]]
foreach name $removed {
  set inst [$block findInst $name]
  puts "eco_setup: $name ([[$inst getMaster] getName]) removed, on a path at [dict get $buffers $name] ns"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
# remove_buffers with an empty list takes out every buffer of the design, the clock trees too
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# the buffer goes 10 um from the driver towards the centre of its loads, and the legaliser places it
set added {}
set count 0
foreach pin_name [lsort [dict keys $drivers]] {
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set loads {}
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set load_box [[$load getInst] getBBox]
    lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
    lappend xs [expr {([$load_box xMin] + [$load_box xMax]) / 2.0}]
    lappend ys [expr {([$load_box yMin] + [$load_box yMax]) / 2.0}]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set length [expr {max(1.0, hypot($centre_x - $x, $centre_y - $y))}]
  set step [expr {min(1.0, 10.0 * $dbu / $length)}]
  set location [list [expr {($x + $step * ($centre_x - $x)) / $dbu}] [expr {($y + $step * ($centre_y - $y)) / $dbu}]]
  set slew [format %.3f [get_property [get_pins $pin_name] slew_max]]
  lappend nets [$net getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads -location $location \
    -buffer_name eco_setup_$count -net_name eco_setup_net_$count
  # with a single load, insert_buffer takes neither name, so the buffer is found as the load's new driver
  set buffer NULL
  foreach pin [[[$block findITerm [lindex $loads 0]] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq "NULL" || [$buffer getName] eq [[$iterm getInst] getName]} {
    error "eco_setup: no new buffer drives [lindex $loads 0]"
  }
  puts "eco_setup: $pin_name drives its [llength $loads] loads through [$buffer getName] at $location\
    ($slew ns slew, on a path at [dict get $drivers $pin_name] ns)"
  lappend added [$buffer getName]
  lappend nets [[[$block findITerm [lindex $loads 0]] getNet] getName]
  incr count
}

# legalise the new buffers alone
if {[llength $added]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

set changed {}
foreach name [lsort -unique $nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend changed $name
  }
}
set handle [open $::env(ECO_NETS) w]
foreach name $changed {
  puts $handle $name
}
close $handle
write_db $::env(ECO_OUT)
puts "eco_setup: [llength $removed] buffers removed, [llength $added] added, [llength $changed] nets to route"
