# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) suits M1. Global routing put the
# tree's wires mostly on M4 and M5 (run r9), so M5 stands for them.
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# ROUTING LAYERS
# Tracks exist from the floorplan on; synthesis reads this file without them.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  # Over the partitions M6 and M7 have no pins to reach, and M6 carries every
  # horizontal wire there, so they keep no reserve beyond the power straps.
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
}

# INCREMENTAL REROUTES
# With SKIP_INCREMENTAL_REPAIR and no power recovery, the global-route step's
# only incremental reroute surrounds a step that changes nothing, and its end
# stops on the overflow that the first global route accepted. It is skipped.
if {[info commands global_route_stock] eq "" && [info commands global_route] ne ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
        error "setup.tcl: incremental reroute with repair or power recovery on"
      }
      puts "setup.tcl: skipped global_route $args"
      return
    }
    return [uplevel 1 [list global_route_stock {*}$args]]
  }
}
