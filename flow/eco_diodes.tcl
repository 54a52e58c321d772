# the patch's antenna diodes back beside their pins after the ECO rounds
# the patch (flow/eco_patch.tcl) puts a diode beside every SRAM input and every gate that an SRAM output drives, and
# the rounds then buffer some of those nets behind new cells without moving the diodes: a diode can end up at the far
# end of a long net or on a net that no longer reaches the SRAM. Here every such pin without a diode of its net within
# ECO_DIODE_REACH takes the nearest stranded patch diode (one more than ECO_DIODE_REACH from every other pin of its net),
# or a new one; stranded diodes left over are removed. Every other cell keeps its place. ECO_NETS receives the nets to
# route again
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(ECO_DIODE_REACH) * $dbu)}]
set diode_master [$db findMaster sg13g2_antennanp]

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

remove_fillers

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
proc protected {iterm} {
  global reach
  foreach other [[$iterm getNet] getITerms] {
    if {[is_diode $other] && [distance [pin_point $other] [pin_point $iterm]] <= $reach} {
      return 1
    }
  }
  return 0
}

# stranded patch diodes
set stranded {}
foreach inst [$block getInsts] {
  if {![string match eco_diode_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set near 0
  foreach other [[$iterm getNet] getITerms] {
    if {![is_diode $other] && [distance [pin_point $other] [pin_point $iterm]] <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend stranded $inst
  }
}

set changed [dict create]
set moved 0
set created 0
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_diode_*]]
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
    dict set changed [[[$diode findITerm A] getNet] getName] 1
    [$diode findITerm A] disconnect
    incr moved
  } else {
    set diode [odb::dbInst_create $block $diode_master eco_diode_$count]
    incr count
    incr created
  }
  [$diode findITerm A] connect [$iterm getNet]
  dict set changed [[$iterm getNet] getName] 1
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
  dict set changed [[[$inst findITerm A] getNet] getName] 1
  odb::dbInst_destroy $inst
  incr removed
}

# legal places for the diodes that moved or are new, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[info exists placed] && [dict exists $placed $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists placed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
set handle [open $::env(ECO_NETS) w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
write_db $::env(ECO_OUT)
puts "eco_diodes: [llength $targets] pins that want a diode, $unprotected without one within $::env(ECO_DIODE_REACH) um;\
  $moved stranded diodes moved beside them, $created new, $removed stranded diodes removed, [dict size $changed] nets to route"
