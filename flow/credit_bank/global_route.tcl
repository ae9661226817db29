# CONGESTION LEFT TO DETAILED ROUTING
# With SKIP_INCREMENTAL_REPAIR and no power recovery, the stock step's only
# incremental reroute surrounds a step that changes nothing. Its end stops on
# the overflow in the band that the first global route accepted, and leaves
# no routes for parasitic estimation, so the incremental calls are skipped.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
        error "global_route.tcl: incremental reroute with repair or power recovery on"
      }
      puts "global route: skipped global_route $args"
      return
    }
    return [uplevel 1 [list global_route_stock {*}$args]]
  }
}
