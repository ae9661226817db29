set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set figures [open $reports/figures.tsv w]

proc figure {name value {detail ""}} {
  puts $::figures [join [list $name $value $detail] \t]
  flush $::figures
}

proc report_to {file args} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel #0 $args} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}

# LIBRARIES AND NETLISTS
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
if {[sta::unit_scale_abbreviation time] ne "p"} {
  error "flat_timing: the first Liberty file sets the time unit to [sta::unit_scale_abbreviation time]s, not ps"
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $::env(FLAT_TOP)

# A cell that no Liberty file defines is linked as an empty black box, which
# would drop its paths without an error.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr unlinked [[$inst cell] name]
  }
}
figure unlinked_cells [tcl::mathop::+ 0 {*}[dict values $unlinked]] [lrange [dict keys $unlinked] 0 9]

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {get_full_name $cell}]]
figure partition_instances [llength $partitions] $partitions

# PARASITICS
set spef_read 0
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  set spef_read 1
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
  set spef_read 1
}

# CONSTRAINTS
# The top's SDC names the mode from SIGNOFF_MODE. The SRAMs sit inside the
# partitions, whose own SDC gives their typical-only view twice the derate, so
# that derate is repeated here.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which would leave every gated flop untimed in shift mode. The shift
# case is therefore moved from the scan_en port to the scan flops' own SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins [get_pins -hierarchical -filter "lib_pin_name == SE"]
  set flop_pins {}
  foreach pin $scan_pins {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_pins $pin
    }
  }
  set_case_analysis 1 $flop_pins
  puts "flat: shift case on [llength $flop_pins] scan flop SE pins"
}

set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::env(FLAT_SRAM)]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::env(FLAT_SRAM)]

if {$spef_read} {
  report_to $reports/parasitics.rpt report_parasitic_annotation -report_unannotated
  set file [open $reports/parasitics.rpt]
  set text [read $file]
  close $file
  # Drivers whose net has no load (tree dummy loads, unread inputs) need no
  # parasitics, so they are counted apart.
  if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    set unloaded 0
    set loaded {}
    set listing 0
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {[string match "Found *" $name]} {
        set listing [regexp {^Found \d+ unannotated drivers} $name]
        continue
      }
      if {!$listing || $name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "flat_timing: unannotated driver $name not found"
      }
      set loads 0
      if {$net ne ""} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    if {[llength $loaded] + $unloaded != $unannotated} {
      error "flat_timing: read [expr {[llength $loaded] + $unloaded}] of $unannotated unannotated drivers"
    }
    figure unannotated_drivers [llength $loaded] [lrange $loaded 0 9]
    figure unannotated_drivers_without_loads $unloaded
    figure partially_unannotated_drivers $partial
  }
}

# SLACK
figure setup_wns [sta::worst_slack -max]
figure setup_tns [sta::total_negative_slack -max]
figure hold_wns [sta::worst_slack -min]
figure hold_tns [sta::total_negative_slack -min]
report_to $reports/setup.rpt report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_to $reports/hold.rpt report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

# CLOCK PINS
# Every flop on the core clock and every SRAM clock pin, with the late and
# early arrival of the rising edge at this corner.
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend sinks $pin flop
}
set srams [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)" *]
foreach sram $srams {
  lappend sinks [get_pins [get_full_name $sram]/clk] sram
}
set table [open $reports/clock_pins.tsv w]
puts $table "pin\tkind\tlevel\tlate_ps\tearly_ps"
set unclocked [dict create flop 0 sram 0]
set flops 0
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set level [expr {[regexp {^([^/]+)/} $name -> instance] && $instance in $partitions ? $instance : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks || ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    dict incr unclocked $kind
    set late ""
    set early ""
  }
  incr flops [expr {$kind eq "flop"}]
  puts $table [join [list $name $kind $level $late $early] \t]
}
close $table
figure clock_flops $flops
figure clock_srams [llength $srams]
figure clock_unclocked_flops [dict get $unclocked flop]
figure clock_unclocked_srams [dict get $unclocked sram]

# BOUNDARY PATHS
# Every path across a partition port passes a leaf load of the port's net on
# the far side, so the worst slack at those loads is the worst of those paths.
set boundary [open $reports/boundary.rpt w]
close $boundary
foreach instance $partitions {
  set loads {}
  foreach port [get_pins $instance/*] {
    set inward [expr {[get_property $port direction] eq "input"}]
    set far {}
    set carries_clock 0
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {!([$pin is_leaf] || [$pin is_top_level_port]) || ![$pin is_load]} {
        continue
      }
      if {[sta::is_clock $pin]} {
        set carries_clock 1
      }
      if {[string match $instance/* [get_full_name $pin]] == $inward} {
        lappend far $pin
      }
    }
    $iterator finish
    if {!$carries_clock} {
      lappend loads {*}$far
    }
  }
  figure boundary_loads_$instance [llength $loads]
  foreach {check side} {hold min setup max} {
    set worst ""
    set worst_pin ""
    foreach pin $loads {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {$worst eq ""} {
      figure boundary_${check}_$instance none
      continue
    }
    figure boundary_${check}_$instance $worst [get_full_name $worst_pin]
    sta::redirect_file_append_begin $reports/boundary.rpt
    puts "$instance: worst $check path across the partition ports"
    report_checks -path_delay $side -through $worst_pin -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    sta::redirect_file_end
  }
}

figure done 1
close $figures
