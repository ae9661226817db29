# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) suits M1, but the tree runs on M4 to M7.
set_wire_rc -clock -layer M6
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# ROUTING LAYERS
# Tracks exist from the floorplan on; synthesis reads this file without them.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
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
