set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_DIR)/${mode}_${corner}_budgets.tsv
# the views' files round each delay to 1 ps, and a register's early and late clock arrivals differ by a fraction of
# a ps even without derates
set tolerance 0.002

if {[info exists ::env(CHECK_SDC)]} {
  set side views
  set constraints $::env(CHECK_SDC)
  if {![file exists $table]} {
    error "check_sdc: no figures of constraints/$mode.sdc in $table"
  }
} else {
  set side block
  set constraints constraints/$mode.sdc
  file delete $table
}
if {![file exists $constraints]} {
  error "check_sdc: no file $constraints"
}

read_db $::env(CHECK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_corner [string map {m40C m55C} $corner]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner.lib
    }
  }
}
read_spef $::env(CHECK_SPEF)

# constraints without derates and driving cells
# with derates OpenSTA takes the late arrival of a reference pin for -max and the early one for -min, where the views
# count from the mean of the two, and the views measure the mean without the driving cell; both files are therefore
# read without these lines
set handle [open $constraints]
set kept {}
set budgets {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(set_timing_derate|set_driving_cell)\s} $line]} {
    continue
  }
  lappend kept $line
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
    set reference($variable) $clock
  }
  if {[regexp {^\s*set_(input|output)_delay\s.*\{\*\}\$(\w+).*?\s\[(.*)\]\s*$} $line -> direction variable objects]} {
    if {![info exists reference($variable)]} {
      error "check_sdc: $variable in '$line' is no mean-arrival budget"
    }
    lappend budgets $direction $reference($variable) $objects
  }
}
close $handle
set handle [open $::env(CHECK_DIR)/${mode}_${corner}_budgets_$side.sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $::env(CHECK_DIR)/${mode}_${corner}_budgets_$side.sdc
set_propagated_clock [all_clocks]

# ports with a budget from the mean arrival
set ports {}
set offsets {}
if {$side eq "block"} {
  if {![llength $budgets]} {
    error "check_sdc: constraints/$mode.sdc has no budget from the mean arrival"
  }
  foreach {direction clock objects} $budgets {
    foreach port [uplevel #0 $objects] {
      dict set ports [get_full_name $port] [list $direction $clock]
    }
  }

  # reference registers
  # a budget counts from the clock pin of the register nearest the mean arrival, which on a clock with few registers
  # can lie several ps from the mean that the views write, so the offset of that pin is expected between the two
  foreach clock [lsort -unique [lmap {direction clock objects} $budgets {set clock}]] {
    set pin [lindex [at_mean_arrival $clock] end]
    set mean [mean_clock_arrival $clock]
    foreach delay {max min} {
      dict set offsets $clock $delay [expr {$mean - [get_property $pin arrival_${delay}_rise]}]
    }
    puts [format "check_sdc: %s counts from %s, %+.1f ps (max) and %+.1f ps (min) from the mean arrival %.4f ns" \
            $clock [get_full_name $pin] [expr {-1000 * [dict get $offsets $clock max]}] \
            [expr {-1000 * [dict get $offsets $clock min]}] $mean]
  }
} else {
  set handle [open $table]
  set block {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] port direction clock kind value offset
    dict set ports $port [list $direction $clock]
    dict set block [list $port $kind] [list $value $offset]
  }
  close $handle
}

# figures at the pins
# reading an arrival before the first timing update crashes OpenSTA, so the timing is updated first
report_worst_slack -max
set figures {}
dict for {name entry} $ports {
  lassign $entry direction clock
  set port [get_ports $name]
  foreach delay {max min} {
    if {$direction eq "output"} {
      set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$end eq ""} {
        dict set figures [list $name required_$delay] none
      } else {
        dict set figures [list $name required_$delay] [sta::time_sta_ui [$end data_required_time]]
      }
    } else {
      foreach edge {rise fall} {
        set value [get_property [sta::get_port_pin $port] arrival_${delay}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set value none
        }
        dict set figures [list $name arrival_${delay}_$edge] $value
      }
    }
  }
}

if {$side eq "block"} {
  set handle [open $table w]
  dict for {key value} $figures {
    lassign $key port kind
    lassign [dict get $ports $port] direction clock
    set offset [dict get $offsets $clock [lindex [split $kind _] 1]]
    puts $handle [join [list $port $direction $clock $kind $value $offset] \t]
  }
  close $handle
  puts "check_sdc: [dict size $figures] figures of [dict size $ports] ports of constraints/$mode.sdc in $table"
  exit 0
}

# comparison
# a budget in the views counts from the mean arrival, so an arrival or required time there differs from the
# constraints' by the offset of the reference register, for inputs and outputs alike
set misses {}
set largest {}
dict for {key entry} $block {
  lassign $key port kind
  lassign $entry reference offset
  set value [dict get $figures $key]
  if {$reference eq "none" || $value eq "none"} {
    lappend misses "$port $kind: no path (views $value, constraints $reference)"
    continue
  }
  set difference [expr {$value - $reference - $offset}]
  if {abs($difference) > $tolerance} {
    lappend misses [format "%s %s: views %.4f ns, constraints %.4f ns, offset %+.4f ns" \
                      $port $kind $value $reference $offset]
  }
  if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference $port $kind]
  }
}

puts "check_sdc: $constraints against constraints/$mode.sdc at the pins, $mode at $corner"
foreach miss [lrange $misses 0 19] {
  puts "  miss: $miss"
}
if {[llength $largest]} {
  lassign $largest difference port kind
  set worst [format "largest difference %+.1f ps at %s %s" [expr {$difference * 1000}] $port $kind]
} else {
  set worst "no figure compared"
}
if {[llength $misses] || ![llength $largest]} {
  puts "FAIL sdc $mode $corner: [llength $misses] of [dict size $block] figures of [dict size $ports] ports disagree,\
        $worst"
  exit 1
}
puts "PASS sdc $mode $corner: [dict size $block] figures of [dict size $ports] ports agree within\
      [format %.0f [expr {$tolerance * 1000}]] ps, $worst"
