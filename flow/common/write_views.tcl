# One corner per session: with several loaded, every view takes the slow
# clock-to-output, which would hide hold at the top.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS
# SDC_DRIVERS=0 leaves the driving cells out, since write_timing_model would
# count the clock driver into every arc.
set stage [string index $::env(VIEW_DATABASE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database is read with its extracted SPEF, anything earlier with
# placement estimates.
set spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_DATABASE)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 6} {
  error "views: $spef is missing"
} else {
  estimate_parasitics -placement
}

# VIEWS
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$view_corner -cell_name $name $::env(RESULTS_DIR)/${name}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
