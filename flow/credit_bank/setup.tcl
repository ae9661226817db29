# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) suits M1, but the tree runs on M4 and M5.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Tracks exist from the floorplan on; synthesis reads this file without them.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}
