# The top's SDC gives every input a driving cell, which write_timing_model
# would count into every arc from clk, so the command is dropped while the
# shared view script reads the SDC.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source [file dirname [info script]]/../common/write_views.tcl
