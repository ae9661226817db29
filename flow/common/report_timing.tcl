source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname $::env(TIMING_DATABASE)]
load_design $::env(TIMING_DATABASE) $stem.sdc
set tree_built [expr {[string index $stem 0] >= 4}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/${stem}_summary.txt
set report [open $report_file w]

proc note {report line} {
  puts $line
  puts $report $line
}

# SLACK AT THE SLOW CORNER
set slow [sta::find_scene slow]
note $report "setup WNS [format %.1f [sta::worst_slack -max -scene $slow]] ps"
note $report "setup TNS [format %.1f [sta::total_negative_slack -max -scene $slow]] ps"
if {$tree_built} {
  set fast [sta::find_scene fast]
  note $report "hold WNS slow [format %.1f [sta::worst_slack -min -scene $slow]] ps,\
    fast [format %.1f [sta::worst_slack -min -scene $fast]] ps"
  sta::redirect_string_begin
  report_clock_skew -setup
  report_clock_latency
  set clocks [sta::redirect_string_end]
  puts $report $clocks
  puts $clocks
}

# WORST PATHS
# At most three paths from one startpoint, so that each long path of the RTL shows.
note $report "worst paths (slack ps, start, end):"
set shown 0
set starts {}
foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict incr starts $start
  if {[dict get $starts $start] > 3} {
    continue
  }
  note $report "  [format %8.1f [get_property $path slack]]  $start -> $end"
  if {[incr shown] == 10} {
    break
  }
}

# AREA AND UTILIZATION
# Cells, taps and macros over the core, as OpenROAD counts them.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
note $report "cells $cells, standard cell and tap area [format %.0f [expr {$cell_area / $dbu2}]] um2"
note $report "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
note $report "SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells"

# CONGESTION
# A global route gives the overflow that detailed routing would face.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
set routing [utl::teeStringEnd]
foreach line [split $routing \n] {
  if {[regexp {^(M[0-9]|Total)\s} $line]} {
    note $report "global route: $line"
  }
}
close $report
