source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_report.tcl]
set stage $::env(ECO_TIMING_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# Done here rather than in the ECO's own session, since extraction rewrites
# every wire in its own order, and the router then read restored wires as
# broken (12,761 markers in a 20 um square, run r14).
set spef $::env(RESULTS_DIR)/$stage.spef
if {$::env(ECO_TIMING_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

# REPORT
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_report $stage
if {[info exists ::env(ECO_TIMING_MARKERS)]} {
  set markers [eco_markers $::env(ECO_TIMING_MARKERS)]
  puts "eco: $stage: $markers router markers ($::env(ECO_TIMING_MARKERS))"
  if {$markers} {
    error "eco: the route ECO left $markers router markers"
  }
}
