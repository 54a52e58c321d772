set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints as written
# OpenSTA only warns when a name in the SDC matches nothing, so the project's SDC is read again and any such
# warning stops the run
utl::teeStringBegin
read_sdc $::env(AUDE_SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-[0-9]+\].*(not found|no valid objects|matches nothing)} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints
# a scan flop's SCD has no driver until the chains are stitched; those pins are counted apart, every other
# unconstrained endpoint fails
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set reported 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $messages -> reported
set awaiting 0
set unconstrained {}
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+/SCD)$} $line -> name]} {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
      lappend unconstrained $name
    }
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr awaiting
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend failures "timing: [llength $unconstrained] unconstrained endpoints, [lrange $unconstrained 0 4]"
}
if {$awaiting + [llength $unconstrained] != $reported} {
  lappend failures "timing: check_setup reported $reported unconstrained endpoints and listed [expr {$awaiting + [llength $unconstrained]}]"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps a placement blockage"
    }
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# placement legality
# before legalisation the standard cells are unplaced or overlap by design, so only check_placement's findings on
# macros count until every cell sits on its site
set legal 1
set placed 0
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    set legal 0
    continue
  }
  incr placed
  lassign [$inst getLocation] x y
  if {($x - $core_x) % $site_width || ![dict exists $row_origins $y]} {
    set legal 0
  }
}
set report [file join $::env(REPORTS_DIR) check_placement.json]
if {[catch {check_placement -report_file_name $report} message]} {
  if {$legal} {
    lappend failures "placement: $message"
  } else {
    set file [open $report]
    set names [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} [read $file]]
    close $file
    foreach inst $macros {
      if {[lsearch -exact $names [$inst getName]] >= 0} {
        lappend failures "placement: check_placement reports macro [$inst getName]"
      }
    }
  }
}

# supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "supply: $unconnected supply pins on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set mode [expr {$legal && $placed ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net [$net getName] {*}$mode} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "[llength $failures] flow checks failed"
}
puts "flow checks passed ([llength $macros] macros, $placed placed cells, placement [expr {$legal ? {checked} : {not legalised yet}}], $awaiting scan inputs await stitching)"
