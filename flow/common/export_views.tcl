# FINAL DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v

# DEF FOR THE GDS
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
file mkdir $views/stream
write_def $views/stream/6_final.def

# PARASITICS
# The kit has a single set of extraction rules, which sign-off also applies at
# every corner, so the three corner files hold the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
  write_spef $views/${name}_$corner.spef
}
