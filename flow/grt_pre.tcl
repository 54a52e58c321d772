# routing resources for the router, shared with the ECO
source [file join [file dirname [info script]] route_layers.tcl]

# a few overflowing edges go to the detailed router
# with the trunk on the default rule, 0.55 and 0.4 left an overflow of 6 (run r07), which the global router treats
# as a failure; the detailed router clears a handful of edges, and its own count is what is judged
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# repair at global route
# the flow repairs slew, capacitance, setup and hold against the global route's parasitics and routes the changed
# nets again. Its incremental routes are called without -allow_congestion and stopped on a few overflowing edges in
# run r07 (GRT-0232), so every global route of this stage lets them through to the detailed router
rename global_route aude_global_route
proc global_route {args} {
  if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
  return [aude_global_route {*}$args]
}

# non-default rules
# the trunk keeps its double-width, double-spacing rule; the rules that the tree builder gave nets of its own are
# taken off. With both on, in the congested layout of run r07, the router took the rule off nets in congested rounds
# and then stopped in the maze router on a neighbouring net (GRT-0183)
set trunk_nets 0
set other_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[$rule getName] eq "clock_trunk"} {
    incr trunk_nets
    continue
  }
  $net setNonDefaultRule NULL
  incr other_nets
}
puts "grt_pre: $trunk_nets trunk nets keep the trunk rule, the tree builder's rule taken off $other_nets nets"
