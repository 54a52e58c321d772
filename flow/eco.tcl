# ECO on the routed database
# repairs slew, capacitance, fanout, setup and hold against the extracted parasitics of the routed layout, places
# only the new and resized cells, takes the wires off every net whose pins changed, routes those nets again and fills
# the rows. Environment: RESULTS_DIR, ECO_IN (routed database), ECO_OUT (database written), ECO_THREADS
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
# the port budgets count from the built tree's mean register arrival
set ::clock_tree_built 1
source constraints/func.sdc
source $platform/setRC.tcl
# the platform keeps these out of synthesis and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  # the fanout count crashes this build of OpenSTA, so the fanout limit is read at sign-off
  puts "eco: $when, slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# parasitics of the routed wires, the same extraction as the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
read_spef $spef
eco_report "routed"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the router's layers and the adjustments of the global route
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental

# repair, against the extracted parasitics; a net that repair changes is estimated from placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_report "after repair_design"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "after hold repair"

# legalise only the new and resized cells: every other cell is locked while the placer runs
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
  }
}
puts "eco: $moved new or resized instances to legalise, [llength $locked] locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# every signal wire off
# the detailed router cannot take up its own wires again: on the routed database of run r07 it misread wires that end
# on an extended point (DRT-1010), and with the unchanged nets' wires kept its first pass counted 811,306 violations
# at 80%. The guides stay, those of the changed nets are routed again below, and every net is routed afresh from them
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires taken off $destroyed nets"
global_route -end_incremental -allow_congestion

# detailed routing as in the flow, with its antenna repair rounds
set route_args [list -output_drc $results/5_5_eco_drc.rpt -or_seed 17 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $results/5_5_eco_antennas.log

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# the timing of the result, from a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
eco_report "after routing"

write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
