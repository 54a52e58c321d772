set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name aude_pct_${mode}_$corner

read_db $::env(VIEW_ODB)

# libraries of one corner
# with several corners loaded, the fast model gets the slow clock-to-output, so each session reads one
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
# the SRAMs come with a fast view at -55 C only, which sign-off also pairs with fast_1p32V_m40C
set sram_corner [string map {m40C m55C} $corner]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner.lib
    }
  }
}

read_spef $::env(VIEW_SPEF)

# constraints without drivers and loads
# write_timing_model counts the clock port's driving cell into every arc, so the mode's SDC is read without its
# set_driving_cell lines and the arcs start at the block pin. It sets the port loads aside, but OpenSTA keeps the
# loads of the first timing update in its reduced parasitics, which would count each output load twice, so the
# set_load lines are left out as well
set handle [open constraints/$mode.sdc]
set text [string trimright [read $handle]]
close $handle
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    lappend kept $line
  }
}
file mkdir $::env(VIEW_DIR)/work
set handle [open $::env(VIEW_DIR)/work/${name}_model.sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/work/${name}_model.sdc
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name $name -cell_name aude_pct $::env(VIEW_DIR)/work/$name.lib

# supply pins
# the model lists VDD and VSS as signal inputs, so they are rewritten as pg_pins on a voltage map
set handle [open $::env(VIEW_DIR)/work/$name.lib]
set model [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  error "views: no nom_voltage in the model"
}
set supplies {}
foreach bterm [[[[ord::get_db] getChip] getBlock] getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    set supply [$bterm getName]
    set pin_text "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_text "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    \}"
    if {[string first $pin_text $model] < 0} {
      error "views: no plain pin $supply in the model"
    }
    set model [string map [list $pin_text $pg_text] $model]
    lappend supplies "  voltage_map($supply, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1[join $supplies \n]\n" model
regsub {comment\s*:\s*"";} $model "comment : \"$mode at $corner, written by flow/views.tcl from the routed database\";" model

set handle [open $::env(VIEW_DIR)/$name.lib w]
puts -nonewline $handle $model
close $handle

# constraints at the block pins
# a port budget that counts from the mean clock arrival at the registers is written against the clock edge at the
# block pin, so that the file names no pin inside the block. This corner's mean arrival is added to an input budget
# and subtracted from an output budget
set written {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
    set arrival($variable) [list $clock [mean_clock_arrival $clock]]
    lappend written "# mean arrival of $clock at its registers: [format %.3f [lindex $arrival($variable) 1]] ns"
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
    if {![info exists arrival($variable)]} {
      error "views: $variable in '$line' is no mean-arrival budget"
    }
    lassign $arrival($variable) clock latency
    if {![regexp {^(\s*set_(input|output)_delay\s.*?)(\s\[.*)$} $line -> options direction objects]} {
      error "views: '$line' is no port delay"
    }
    set words [regexp -all -inline {\S+} $options]
    set delays [lsearch -all -regexp $words {^[-+]?(\d+\.?\d*|\.\d+)$}]
    if {[llength $delays] != 1} {
      error "views: no single delay in '$line'"
    }
    set index [lindex $delays 0]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    lset words $index [format %.3f [expr {[lindex $words $index] + $sign * $latency}]]
    set line [string map [list "\{*\}\$$variable" "-clock $clock"] [join $words]]$objects
  }
  lappend written $line
}
set handle [open $::env(VIEW_DIR)/$name.sdc w]
puts $handle "# constraints/$mode.sdc at $corner, written by flow/views.tcl from the routed database"
puts $handle [join $written \n]
close $handle
