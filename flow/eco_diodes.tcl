# the patch's antenna diodes beside the pins that they protect, after the ECO rounds
# The patch (flow/eco_patch.tcl) puts an sg13g2_antennanp beside every SRAM input and every gate that an SRAM output
# drives, on that pin's net. The rounds and the setup step then put some of those nets behind new buffers and leave
# the diodes where they were, so that a diode can end up far from any pin that it protects, on a net that no longer
# reaches the SRAM, and an SRAM pin can end up on a new net without a diode. Here, on the last round's database:
# - the pins that want a diode are taken again from the netlist as it now is: every connected SRAM input and every
#   gate input that an SRAM output drives;
# - a patch diode (eco_diode_<n>) is stranded when no such pin of its net lies within ECO_DIODE_REACH um of it;
# - every such pin without a diode of its net within ECO_DIODE_REACH um takes the nearest stranded patch diode, or a
#   new one, placed beside it; stranded diodes left over are removed;
# - the moved and new diodes are legalised with every other cell locked, the nets that they leave or join are routed
#   again, and the router's antenna repair runs on the result, as in every ECO round (flow/eco.tcl), since a net
#   routed again can break the technology LEF's ratio elsewhere.
set out [file rootname $::env(ECO_OUT)]
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(ECO_DIODE_REACH) * $dbu)}]
set diode_master [$db findMaster sg13g2_antennanp]
set start_time [clock seconds]

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the router's layers and the adjustments of the global route; the global router follows the edits below
# incrementally, as in every ECO round (flow/eco.tcl), which the router's antenna repair needs: after a global route
# of the changed nets alone (flow/eco_route.tcl) it stopped with signal 11 in a trial
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

# the pins that want a diode, in database order
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![is_diode $load] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
  }
}
set wanted [dict create]
foreach iterm $targets {
  dict lappend wanted [[$iterm getNet] getName] $iterm
}
proc protected {iterm} {
  global reach
  foreach other [[$iterm getNet] getITerms] {
    if {[is_diode $other] && [distance [pin_point $other] [pin_point $iterm]] <= $reach} {
      return 1
    }
  }
  return 0
}

# stranded patch diodes: no pin that wants a diode on their net within reach
set stranded {}
set patch_diodes 0
set highest -1
foreach inst [$block getInsts] {
  if {![regexp {^eco_diode_([0-9]+)$} [$inst getName] -> number]} continue
  incr patch_diodes
  set highest [expr {max($highest, $number)}]
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set near 0
  if {$net ne "NULL" && [dict exists $wanted [$net getName]]} {
    foreach pin [dict get $wanted [$net getName]] {
      if {[distance [pin_point $pin] [pin_point $iterm]] <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend stranded $inst
  }
}
puts "eco_diodes: [llength $targets] pins that want a diode; $patch_diodes patch diodes, [llength $stranded] of them\
  stranded more than $::env(ECO_DIODE_REACH) um from every such pin of their net"
foreach inst $stranded {
  set net [[$inst findITerm A] getNet]
  puts "eco_diodes: stranded [$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
}

set changed [dict create]
set placed [dict create]
set moved 0
set created 0
set unprotected 0
foreach iterm $targets {
  if {[protected $iterm]} continue
  incr unprotected
  set point [pin_point $iterm]
  set best ""
  foreach inst $stranded {
    set far [distance $point [pin_point [$inst findITerm A]]]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $inst]
    }
  }
  if {$best ne ""} {
    set diode [lindex $best 1]
    set stranded [lsearch -all -inline -not -exact $stranded $diode]
    set old [[$diode findITerm A] getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      [$diode findITerm A] disconnect
    }
    incr moved
    set how "moved [$diode getName]"
  } else {
    incr highest
    set diode [odb::dbInst_create $block $diode_master eco_diode_$highest]
    incr created
    set how "new [$diode getName]"
  }
  [$diode findITerm A] connect [$iterm getNet]
  dict set changed [[$iterm getNet] getName] 1
  puts "eco_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName], $how"
  # beside a gate; an SRAM pin's diode just outside the macro's edge, which legalisation takes to the rows
  lassign $point x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gap [expr {[$diode_master getHeight] / 2 + $dbu}]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2] x y
  }
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  dict set placed $diode 1
}
set removed 0
foreach inst $stranded {
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
  puts "eco_diodes: removed [$inst getName]"
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco_diodes: $unprotected pins without a diode of their net within $::env(ECO_DIODE_REACH) um; $moved stranded\
  diodes moved beside them, $created new, $removed stranded diodes removed, [dict size $changed] nets to route"

# legal places for the diodes that moved or are new, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $placed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# every pin that wants a diode has one of its net within reach now
set missing 0
foreach iterm $targets {
  if {![protected $iterm]} {
    puts "eco_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still without a diode within reach"
    incr missing
  }
}
if {$missing} {
  utl::error FLW 946 "$missing pins that want a diode have none of their net within $::env(ECO_DIODE_REACH) um"
}

# the changed nets lose their wires and the incremental global route takes them up; the clock trunk nets lose their
# wires too but keep their guides, as in every ECO round (flow/eco.tcl and flow/eco_route.tcl say why)
set changed_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 947 "changed net $name not found"
  }
  lappend changed_nets $net
}
set unwired 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed_nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunks
  }
}
puts "eco_diodes: [llength $changed_nets] nets to route, wires taken off $unwired of them and off $trunks clock trunk nets"
global_route -end_incremental -allow_congestion

# an untouched net whose pin lost its access point to a new neighbour stops the router with DRT-1231; that net's
# wires come off too and the router runs again
set route_args [list -output_drc ${out}_drc.rpt -or_seed 17 -droute_end_iter 64 -verbose 1]
set route_log ${out}_route.log
proc route_changed_nets {} {
  global block route_args route_log
  for {set attempt 1} {1} {incr attempt} {
    set route_start [clock seconds]
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
      puts "eco_diodes: detailed_route took [expr {[clock seconds] - $route_start}] s"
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
      puts "eco_diodes: $pin has no access point, wires taken off [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
route_changed_nets

# the router's antenna repair, as in every ECO round
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  route_changed_nets
  incr rounds
}
set left [check_antennas -report_file ${out}_antennas.log]
puts "eco_diodes: $rounds rounds of antenna repair, [expr {$left ? "violations left" : "no violation left"}]"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUT)
puts "eco_diodes: [expr {[llength $changed_nets] + $trunks}] nets rerouted, [expr {[clock seconds] - $start_time}] s"
