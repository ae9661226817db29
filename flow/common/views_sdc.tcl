# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
read_spef $views/${name}_slow.spef

# CONSTRAINTS OF ONE MODE
# The SDC takes its mode from SIGNOFF_MODE, and its port budgets from the
# built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${name}_$::env(SIGNOFF_MODE).sdc
