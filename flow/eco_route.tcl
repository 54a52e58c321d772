set out [file rootname $::env(ECO_OUT)]
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set start_time [clock seconds]

set handle [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle

# the router's layers and the adjustments of the global route
source flow/route_layers.tcl
remove_fillers

# the changed nets lose their wires and are routed globally on their own, around the wires of every other net. The
# patch was made in a session of its own, so an incremental global route does not see its nets: in a trial it kept
# a changed net's old guides, and the detailed router then took the net's new branch across a window SRAM on
# Metal5 and left 22 shorts to the grid on it
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 945 "changed net $name not found"
  }
  lappend changed $net
}
# the router takes up the kept wires of a net with a non-default rule badly (flow/eco.tcl), so the clock trunk nets
# lose their wires too, as in the release's own ECO rounds, but keep their guides: routed globally afresh in a
# trial, core_clk_root came to 2,918 um against the release's 1,524 um and the core skew at the slow corner to
# 0.579 ns against 0.259 ns
set unwired 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  grt::add_net_to_route $net
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunks
  }
}
puts "eco_route: [llength $changed] nets to route, wires taken off $unwired of them and off $trunks clock trunk nets"
global_route -allow_congestion -verbose
puts "eco_route: global route [expr {[clock seconds] - $start_time}] s"

# an untouched net whose pin lost its access point to a new neighbour stops the router with DRT-1231; that net's
# wires come off too and the router runs again
set route_args [list -output_drc ${out}_drc.rpt -or_seed 17 -droute_end_iter 64 -verbose 1]
set route_log ${out}_route.log
for {set attempt 1} {1} {incr attempt} {
  set route_start [clock seconds]
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    puts "eco_route: detailed_route took [expr {[clock seconds] - $route_start}] s"
    break
  }
  set handle [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $handle]]
  close $handle
  if {$attempt > 3 || ![llength $pins]} {
    error "detailed_route failed: $message"
  }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco_route: $pin has no access point, wires taken off [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUT)
puts "eco_route: [expr {[llength $changed] + $trunks}] nets rerouted, [expr {[clock seconds] - $start_time}] s"
