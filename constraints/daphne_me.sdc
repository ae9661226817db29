# MODE
# Sign-off names the mode. The flow runs without it, with functional clocks and
# the scan enable left free, so that hold repair also covers the shift paths.
set mode func
set enables_held [info exists ::env(SIGNOFF_MODE)]
if {$enables_held} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "daphne_me.sdc: unknown mode $mode"
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
set bus_period [expr {$mode eq "shift" ? 10000.0 : 4000.0}]

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BUS CLOCK
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE
# Scan mode bypasses the reset synchronizers. The flow times the functional
# reset path only, so scan_mode is held low there too.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]
if {$enables_held} {
  # Scan enable is a static strap in each sign-off mode: low in func, high in shift.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# Every path from hclk to clk ends in cfg_sync's request synchronizer or in a
# request bundle that is held stable while the synchronized request rises, so
# it is bounded by one core period without clock latency and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Every path from clk to hclk ends in the acknowledge or core-in-reset
# synchronizer or in an acknowledge bundle held stable until the bus side has
# seen the acknowledge, so it gets the same bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ASYNCHRONOUS RESETS
# rst_n is asserted asynchronously and released through u_core_reset_sync, so
# it carries no budget and is bounded by one core period instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# hresetn is asserted asynchronously and released through u_bus_reset_sync, so
# it carries no budget and is bounded by one bus period instead.
set_max_delay $bus_period -ignore_clock_latency -from [get_ports hresetn]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

proc set_port_budget {outside budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {![llength $inputs] || ![llength $outputs]} {
    error "set_port_budget: $ports lacks inputs or outputs"
  }
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# ORDER LINK
set_port_budget $core_outside 530 ord_*

# BOOK ENGINE
set_port_budget $core_outside 765 bk_*

# FILL LINK
set_port_budget $core_outside 590 fill_*

# AHB-LITE
set_port_budget $bus_outside 1600 ahb_*

# SCAN
# Chains 0 to 38 shift on clk and chain 39 on hclk. Half the core period is
# left outside in every mode.
set scan_budget [expr {0.5 * $core_period}]
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside $scan_budget $core_chains
set_port_budget $bus_outside $scan_budget {scan_in[39] scan_out[39]}

# The flow's free scan enable reaches registers of both clocks. It never
# changes while the clocks run at speed, so its tree of about 11,600 loads
# gets the whole period, and hold is kept at zero delay.
if {!$enables_held} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$bus_outside -add_delay -max 0 [get_ports scan_en]
  set_input_delay {*}$bus_outside -add_delay -min 0 [get_ports scan_en]
}
