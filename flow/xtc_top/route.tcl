# Top global routing

# Give the lower layers more of their tracks
# The bands hold the port registers with their hold buffers under the 900 port
# wires of each long edge. At the platform's 25% reduction global routing kept
# overflowing in the north band. At 10% on M2 and 15% on M3 it left 40
# overflows after its congestion iterations (19 on M4, 16 on M6), and with M4
# to M6 at 15% as well it left 15, after which the flow stopped (EST-0005).
# The second pass, with the channel buffers and the leaves' delay chains, left
# 61 overflows at 5% (36 on M6, 15 on M4, 9 on M2), so M4 and M6 keep all
# their tracks.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0

# Let the incremental routes after repair keep the first route's overflows
# The flow passes GLOBAL_ROUTE_ARGS to the first route only, and the incremental
# route after power recovery stopped on the overflows that it had allowed.
rename global_route flow_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}

# Estimate parasitics from placement where global routing kept overflows
# After an incremental route that keeps overflows the router holds no routes,
# and the flow's estimate for its report stopped the run (EST-0005). The
# detailed router then works off the overflows, and sign-off extracts.
rename estimate_parasitics flow_estimate_parasitics
proc estimate_parasitics {args} {
  if {[catch {flow_estimate_parasitics {*}$args} message]} {
    if {"-global_routing" ni $args || ![string match *EST-0005* $message]} {
      error $message
    }
    puts "Route: no global routes to estimate from, estimating from placement"
    flow_estimate_parasitics -placement
  }
}

