# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) suits M1, but the tree runs on M4 and M5.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Tracks exist from the floorplan on; synthesis reads this file without them.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M5 -clock M4-M5

  # Pin access and the rails crowd M2 and M3, while M4 and M5 carry only SRAM
  # pins and straps besides signals.
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.15
}
