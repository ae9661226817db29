# MODE
# Sign-off names the mode. The flow runs without it, with functional clocks and
# the scan enable left free, so that hold repair also covers the shift paths.
set mode func
set enables_held [info exists ::env(SIGNOFF_MODE)]
if {$enables_held} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "credit_bank.sdc: unknown mode $mode"
}
set period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so its delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
if {$enables_held} {
  # Scan enable is a static strap in each sign-off mode: low in func, high in shift.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written with SDC_DRIVERS=0, because a driving cell on clk
# would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Both sides register every port, so each crossing of the boundary is one flop
# to one flop. The top keeps 60% of the period, the partition the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
