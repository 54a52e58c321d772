set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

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

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the released netlist and placement
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
remove_fillers

# patch records
# names hold escaped brackets, so the lines are split on spaces and never read as Tcl lists
set handle [open $::env(ECO_PATCH)]
set records [lmap line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  split $line " "
}]
close $handle

set new_insts {}
set new_registers {}
foreach record $records {
  lassign $record kind name master_name
  if {$kind ni {cell register}} continue
  if {$kind eq "register"} {
    # the release's scan flop of the same type (scan_replace: sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1)
    set master_name [regsub {^sg13g2_} $master_name sg13g2_s]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 940 "$name is in the released database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
}

# connections
set tie_count 0
set anchor_nets [dict create]
set floating [dict create]
set leaf_pins {}
set clock_pins {}
set detached_nets {}
proc source_net {kind args} {
  global block db tie_count new_insts
  switch $kind {
    anchor {
      return [lindex [dict get $::anchor_nets [lindex $args 0]] 0]
    }
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    output {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 941 "leaf instance $name not found"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco_net_[string map {\\ "" [ _ ] _ . _ $ _} $name]_$pin]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 941 "port [lindex $args 0] not found or unconnected"
      }
      return [$bterm getNet]
    }
    const {
      set master [$db findMaster [expr {[lindex $args 0] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master eco_tie_$tie_count]
      lappend new_insts $tie
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$tie findITerm [expr {[lindex $args 0] eq "1" ? "L_HI" : "L_LO"}]] connect $net
      incr tie_count
      return $net
    }
  }
  utl::error FLW 941 "unknown source $kind"
}

set endpoints 0
set domains [dict create]
foreach record $records {
  lassign $record kind name pin source
  if {$kind eq "domain"} {
    dict set domains $name [lrange $record 2 end]
    continue
  }
  if {$kind eq "anchors"} {
    set nets [dict create]
    foreach entry [lrange $record 2 end] {
      set inst [$block findInst [file dirname $entry]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [file tail $entry]] getNet]
      if {$net ne "NULL"} {
        dict set nets $net 1
      }
    }
    if {![dict size $nets]} {
      utl::error FLW 941 "no net at the released pins of anchor $name"
    }
    dict set anchor_nets $name [dict keys $nets]
    continue
  }
  if {$kind ne "connect"} continue
  if {$name eq "port"} {
    # an output port: the port buffer's input takes the new cone
    set bterm [$block findBTerm $pin]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 942 "output port $pin has no port buffer to take its new cone"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 942 "instance $name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 942 "$name has no pin $pin"
    }
  }
  if {$source eq "clock"} {
    lappend clock_pins [list $iterm [lindex $record 4]]
    continue
  }
  set net [source_net $source {*}[lrange $record 4 end]]
  if {[$iterm getNet] ne "NULL"} {
    lappend detached_nets [$iterm getNet]
    $iterm disconnect
    incr endpoints
  }
  $iterm connect $net
  if {$source in {output port} && [$iterm isInputSignal]} {
    lappend leaf_pins [list $iterm ""]
  }
  if {$source eq "anchor"} {
    lappend leaf_pins [list $iterm [dict get $anchor_nets [lindex $record 4]]]
    dict set floating $iterm 1
  }
}
puts "eco_patch: [llength $new_insts] cells and [llength $new_registers] registers created, $endpoints released pins\
  moved to new cones"

# dead cells
# every cell left without a load goes, and the cells that fed only it after it: gates, buffers, inverters, hold
# cells and ties, with the antenna diodes on their nets; registers, latches, clock gates and macros stay
set removed_cells {}
set destroyed [dict create]
set work {}
foreach net $detached_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend work [$driver getInst]
  }
}
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $destroyed $inst]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL"
      || [$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL"
      || [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]] || $inst in $new_insts} continue
  set outputs {}
  set inputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
      if {[load_count [$iterm getNet]]} {
        set live 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live || ![llength $outputs]} continue
  lappend removed_cells [$inst getName]
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[is_diode $iterm]} {
        lappend removed_cells [[$iterm getInst] getName]
        dict set destroyed [$iterm getInst] 1
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  # by name, since handles sort by address and the order of the removals sets the database's object order
  set by_name [dict create]
  foreach net $inputs {
    dict set by_name [$net getName] $net
  }
  foreach name [lsort [dict keys $by_name]] {
    set driver [driver_of [dict get $by_name $name]]
    if {$driver ne "NULL"} {
      lappend work [$driver getInst]
    }
  }
}
puts "eco_patch: [llength $removed_cells] cells left without a load removed"

# antenna diode names
# the router's antenna repair names its diodes from the first free ANTENNA_<n> upwards without looking again, so a
# gap left by a removed diode makes it create a name that exists, and it stops with signal 11; the diodes of the
# highest numbers take the removed ones' names
set diodes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    dict set diodes $number $inst
  }
}
set renamed 0
set highest [lsort -integer -decreasing [dict keys $diodes]]
for {set number 1} {[llength $highest] && $number < [lindex $highest 0]} {incr number} {
  if {[dict exists $diodes $number]} continue
  set top [lindex $highest 0]
  set highest [lrange $highest 1 end]
  [dict get $diodes $top] rename ANTENNA_$number
  dict set diodes $number [dict get $diodes $top]
  dict unset diodes $top
  incr renamed
}
puts "eco_patch: $renamed antenna diodes renamed into the names of removed ones"

# the nets of a released driver's buffer tree
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc tree_nets {root} {
  set tree [buffer_tree $root]
  if {[llength [$root getBTerms]] && [llength $tree] > 1} {
    set tree [lrange $tree 1 end]
  }
  return $tree
}

# first placement
# each new cell goes to the mean of the centres of its nets, each net's centre taken over its other pins with the
# released ones fixed, over a few sweeps; clock nets and nets of more than 64 pins (the reset and scan enable roots)
# are left out
set positions [dict create]

# a pin on a released net is drawn to the nearest pin of that net's buffer tree, which it joins below; the mean of a
# long released net would draw it towards the far end of that net
set leaf_points [dict create]
foreach entry $leaf_pins {
  lassign $entry iterm tree
  if {$tree ne ""} continue
  set points {}
  foreach net [tree_nets [$iterm getNet]] {
    foreach other [$net getITerms] {
      if {$other eq $iterm || [is_diode $other] || ![[$other getInst] isPlaced]} continue
      lappend points [pin_point $other]
    }
  }
  dict set leaf_points $iterm $points
}
proc nearest_point {points point} {
  set best ""
  foreach candidate $points {
    set far [distance $candidate $point]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $candidate]
    }
  }
  return [lindex $best 1]
}
proc net_points {net skip} {
  global positions
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [is_diode $iterm]} continue
    if {[dict exists $positions $inst]} {
      lappend points [dict get $positions $inst]
    } elseif {[$inst isPlaced]} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}
proc placement_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[dict exists $::floating $iterm] || [dict exists $::leaf_points $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
    lappend nets $net
  }
  return $nets
}
for {set sweep 0} {$sweep < 60} {incr sweep} {
  foreach inst $new_insts {
    set centres {}
    foreach net [placement_nets $inst] {
      set points [net_points $net $inst]
      if {[llength $points]} {
        lappend centres [mean_point $points]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![dict exists $leaf_points $iterm] || ![llength [dict get $leaf_points $iterm]]} continue
      if {[dict exists $positions $inst]} {
        lappend centres [nearest_point [dict get $leaf_points $iterm] [dict get $positions $inst]]
      } else {
        lappend centres [mean_point [dict get $leaf_points $iterm]]
      }
    }
    if {[llength $centres]} {
      dict set positions $inst [mean_point $centres]
    }
  }
}
set placed [dict values $positions]
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    dict set positions $inst [mean_point $placed]
  }
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# leaves on the released nets
# a register output, gate output or input port that the release has buffered offers every net of its buffer tree;
# each new pin takes the nearest one with room under the fanout of 8, and an input port's own net only if it has no
# buffer
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set spare [expr {[load_count $net] < 8}]
    set reach ""
    foreach iterm [$net getITerms] {
      if {[is_diode $iterm]} continue
      set far [distance $point [pin_point $iterm]]
      if {$reach eq "" || $far < $reach} {
        set reach $far
      }
    }
    if {$reach eq ""} continue
    set key [list [expr {!$spare}] $reach]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [list {*}$key $net]
    }
  }
  return [lindex $best 2]
}
set moved_leaves 0
foreach entry $leaf_pins {
  lassign $entry iterm tree
  set root [$iterm getNet]
  if {$tree eq ""} {
    set tree [tree_nets $root]
  }
  $iterm disconnect
  set net [nearest_net $tree [pin_point $iterm]]
  $iterm connect $net
  if {$net ne $root} {
    incr moved_leaves
  }
}
puts "eco_patch: [llength $leaf_pins] pins on released nets, $moved_leaves of them moved to a buffered copy or\
  another released pin's net"

# fanout of the new loads
# synthesis buffered the new cones' nets with ABC's buffers, which the patch leaves out, so a net that the patch
# gives more than 8 loads gets a tree of sg13g2_buf_4: the new loads are cut by place into groups of at most 8, each
# behind a buffer at its centre, level by level, until the net is back within 8; released loads stay on their net
proc split_points {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}
set tree_count 0
set tree_master [$db findMaster sg13g2_buf_4]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  if {[dict exists $start_pins [$net getName]] && [dict get $start_pins [$net getName]] eq [net_pins $net]} continue
  if {[load_count $net] <= 8} continue
  set fixed 0
  set movable {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode $iterm]} continue
    if {[dict exists $positions [$iterm getInst]] || [$iterm getInst] in $new_insts} {
      lappend movable [list {*}[pin_point $iterm] $iterm]
    } else {
      incr fixed
    }
  }
  incr fixed [llength [$net getBTerms]]
  while {$fixed + [llength $movable] > 8 && [llength $movable] > 1} {
    set parts [expr {([llength $movable] + 7) / 8}]
    set level {}
    foreach group [split_points $movable $parts] {
      set point [mean_point $group]
      set buffer [odb::dbInst_create $block $tree_master eco_tree_$tree_count]
      set branch [odb::dbNet_create $block eco_tree_net_$tree_count]
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {[lindex $point 0] - [$tree_master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$tree_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      lappend level [list {*}$point [$buffer findITerm A]]
      incr tree_count
    }
    set movable $level
  }
}
puts "eco_patch: $tree_count buffers on the new loads of nets over the fanout of 8"

# scan enable
set scan_tree [buffer_tree [[$block findBTerm scan_en] getNet]]
set scan_tree [lrange $scan_tree [expr {[llength $scan_tree] > 1}] end]
foreach inst $new_registers {
  [$inst findITerm SCE] connect [nearest_net $scan_tree [inst_centre $inst]]
}

# clock
# a new register takes the nearest leaf of its own subtree (a leaf that clocks released registers of its clock
# net) with a free fanout place within the reach of the tree's stray-sink rule; the rest share new leaf buffers at
# the level of the leaves, each fed from the net above the nearest leaf of that subtree that has room
set reach [expr {150 * $dbu}]
set new_leaves {}
proc leaf_nets {siblings} {
  global block
  set nets [dict create]
  foreach name $siblings {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}
set waiting [dict create]
foreach entry $clock_pins {
  lassign $entry iterm clock
  if {![dict exists $domains $clock]} {
    utl::error FLW 943 "no released register on clock $clock"
  }
  set leaves [leaf_nets [dict get $domains $clock]]
  set point [inst_centre [$iterm getInst]]
  set best ""
  foreach net $leaves {
    if {[load_count $net] >= 8} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set far [distance $point [pin_point $driver]]
    if {$far <= $reach && ($best eq "" || $far < [lindex $best 0])} {
      set best [list $far $net]
    }
  }
  if {$best ne ""} {
    $iterm connect [lindex $best 1]
    puts "eco_patch: [[$iterm getInst] getName] clocked by leaf [[lindex $best 1] getName],\
      [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um away"
  } else {
    dict lappend waiting $clock $iterm
  }
}
set leaf_count 0
dict for {clock iterms} $waiting {
  set leaves [leaf_nets [dict get $domains $clock]]
  # groups of at most 8 registers within the reach of their first one, nearest first
  set groups {}
  while {[llength $iterms]} {
    set seed [inst_centre [[lindex $iterms 0] getInst]]
    set ranked [lsort -integer -index 0 [lmap iterm $iterms {list [distance $seed [inst_centre [$iterm getInst]]] $iterm}]]
    set group {}
    foreach entry $ranked {
      if {[llength $group] < 8 && [lindex $entry 0] <= $reach} {
        lappend group [lindex $entry 1]
      }
    }
    lappend groups $group
    set iterms [lmap iterm $iterms {
      if {$iterm in $group} continue
      set iterm
    }]
  }
  foreach group $groups {
    set point [mean_point [lmap iterm $group {inst_centre [$iterm getInst]}]]
    set best ""
    foreach net $leaves {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[load_count $parent] >= 8} continue
      set far [distance $point [pin_point $driver]]
      if {$best eq "" || $far < [lindex $best 0]} {
        set best [list $far $driver $parent]
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "no leaf of clock $clock has a parent with room for a new leaf buffer"
    }
    lassign $best far driver parent
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master eco_clkbuf_$leaf_count]
    set net [odb::dbNet_create $block eco_clknet_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm connect $net
    }
    lappend new_insts $buffer
    lappend new_leaves $buffer
    puts "eco_patch: new leaf buffer eco_clkbuf_$leaf_count ([$master getName]) for [llength $group] registers, fed\
      from [$parent getName] beside [[$driver getInst] getName]"
    incr leaf_count
  }
}

# scan chains
# each new register goes between the two consecutive core flops of a chain where it lengthens the chain least,
# never after a synchroniser's first stage and never next to a lockup latch, so the chains still begin and end on
# core flops; chains stay within 10% of one another
set handle [open $::env(ECO_CHAINS_IN)]
set chains [dict create]
set domain_of [dict create]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line " "] chain position name domain
  dict lappend chains $chain $name
  dict set domain_of $name $domain
}
close $handle
foreach inst $new_registers {
  set name [$inst getName]
  set point [inst_centre $inst]
  set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] + 1 > 1.1 * $shortest} continue
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set a [lindex $members $index]
      set b [lindex $members $index+1]
      if {[dict get $domain_of $a] ne "core" || [dict get $domain_of $b] ne "core"
          || [string match *sync_stage1* $a] || [string match scan_lockup* $a] || [string match scan_lockup* $b]} continue
      set a_inst [$block findInst $a]
      set b_inst [$block findInst $b]
      set cost [expr {[distance $point [inst_centre $a_inst]] + [distance $point [inst_centre $b_inst]]
                      - [distance [inst_centre $a_inst] [inst_centre $b_inst]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "no place in a chain for $name"
  }
  lassign $best cost chain index
  set members [dict get $chains $chain]
  set next [$block findInst [lindex $members $index+1]]
  set scan_in [$next findITerm SCD]
  set shift_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $shift_net
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block eco_net_scan_$name]
    [$inst findITerm Q] connect $q_net
  }
  $scan_in connect $q_net
  dict set chains $chain [linsert $members $index+1 $name]
  dict set domain_of $name core
  puts "eco_patch: $name into chain $chain after [lindex $members $index]"
}
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle "# generated by flow/scan_stitch.tcl and flow/eco_patch.tcl: chain position instance domain"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $handle "$chain $position $name [dict get $domain_of $name]"
    incr position
  }
}
close $handle
puts "eco_patch: chain lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]"

# antenna diodes at the SRAMs
# the router's antenna check sees an SRAM only through its abstract, without the gates and metal inside it, and
# counts a driver as joined whichever metal joins it; the GDS, read with the metal and gates inside the macros and a
# driver or diode counted only from the metal that joins it, can break the technology LEF's ratio on a net into an
# SRAM or out of one. Every input pin of an SRAM with a net, tied pins and clocks among them, and every gate that an
# SRAM output drives gets an sg13g2_antennanp beside it, unless a diode of its net lies within 10 um already; the
# diodes join their nets before routing, so the changed nets below take them in, and they are legalised with the new
# cells. An SRAM pin's diode is drawn just outside the macro's edge at the pin
set diode_master [$db findMaster sg13g2_antennanp]
set diode_near [expr {10 * $dbu}]
set diode_added 0
set diode_kept 0
proc diode_beside {iterm point} {
  global block diode_master diode_near diode_added diode_kept new_insts
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[is_diode $other] && [distance [pin_point $other] [pin_point $iterm]] <= $diode_near} {
      incr diode_kept
      return
    }
  }
  set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_added]
  [$diode findITerm A] connect $net
  lassign $point x y
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  lappend new_insts $diode
  incr diode_added
}
set macro_inputs 0
set macro_loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      # the point outside the macro's nearest edge, a diode's height away
      lassign [pin_point $iterm] x y
      set gap [expr {[$diode_master getHeight] / 2 + $dbu}]
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      set edge [lindex [lsort -integer -index 0 $edges] 0]
      diode_beside $iterm [lrange $edge 1 2]
      incr macro_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [is_diode $load] || [[[$load getInst] getMaster] isBlock]} continue
        diode_beside $load [pin_point $load]
        incr macro_loads
      }
    }
  }
}
puts "eco_patch: antenna diodes: $diode_added added beside $macro_inputs SRAM inputs and $macro_loads gates that SRAM\
  outputs drive, $diode_kept pins with a diode of their net within 10 um already"

# legal placement of the new cells with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set estimates [dict create]
foreach inst $new_insts {
  dict set estimates $inst [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far_cells 0
set farthest {0 ""}
dict for {inst estimate} $estimates {
  set shift [expr {[distance $estimate [$inst getLocation]] / double($dbu)}]
  if {$shift > 20} {
    incr far_cells
  }
  if {$shift > [lindex $farthest 0]} {
    set farthest [list $shift [$inst getName]]
  }
}
puts "eco_patch: legalisation moved $far_cells new cells more than 20 um, at most [format %.1f [lindex $farthest 0]] um\
  ([lindex $farthest 1])"
check_placement -verbose
global_connect

# nets to route: new nets and nets whose pins changed or reach a moved or new cell
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_cells [$inst getName]] || [dict get $start_cells [$inst getName]] ne [cell_state $inst]} {
      lappend changed $name
      break
    }
  }
}
set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed "\n"]
close $handle

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name state} $start_cells {
  if {![string match sg13g2_fill* [lindex $state 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
write_db $::env(ECO_OUT)
puts "eco_patch: figures: cells added $added, removed $removed, resized $resized, nets to route [llength $changed],\
  new leaf buffers [llength $new_leaves], [expr {[clock seconds] - $start_time}] s"
