source $::env(SCRIPTS_DIR)/load.tcl
set database 4_cts.odb
if {[info exists ::env(CLOCK_DATABASE)]} {
  set database $::env(CLOCK_DATABASE)
}
load_design $database [file rootname $database].sdc
set_propagated_clock [all_clocks]

# Read alone, a global-route database whose clock was routed first gets its
# clock nets back as ordinary nets with their own guides (clock_first.tcl),
# so that the router's parasitics cover the clock too. Inside the step the
# clock nets are still special wires, without parasitics.
if {[info exists ::env(CLOCK_DATABASE)]} {
  set clock_first_script [file join [file dirname [file dirname [file normalize [info script]]]] \
    common clock_first.tcl]
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net clock_first] ne "NULL"} {
      source $clock_first_script
      break
    }
  }
}

# Inside the global-route step the router's parasitics are used.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack -max
set block [ord::get_db_block]

proc clock_arrival {pin scene} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> name] && $name eq $scene} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock: no clk arrival at [get_full_name $pin] in scene $scene"
  }
  return $arrival
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Same reading of the partition view as clock.tcl.
proc partition_latency {master corner} {
  foreach view $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $view] ne "${master}_$corner.lib"} {
      continue
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set value {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
    set found [dict create]
    foreach {match type time} [regexp -all -inline $value $text] {
      dict set found $type $time
    }
    if {[dict exists $found min] && [dict exists $found max] && [dict get $found min] > 0} {
      return [list [dict get $found max] "$master view"]
    }
  }
  if {$corner eq "slow"} {
    return [list $::env(PARTITION_CLOCK_LATENCY) PARTITION_CLOCK_LATENCY]
  }
  return {}
}

# SINKS
# Top registers are sorted by the tap of the root that they hang from.
set partitions {}
set registers {}
set gate_of {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $pin
    continue
  }
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  set branch ""
  set gate ungated
  while {$branch eq ""} {
    set source [[$term getNet] getFirstOutput]
    if {$source eq "NULL"} {
      error "clock: [get_full_name $pin] is not below a top register tap"
    }
    set driver [$source getInst]
    if {$gate eq "ungated" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    if {[regexp {^clock_(gates|flops|early)(_[0-9]+)?$} [$driver getName]]} {
      set branch [$driver getName]
    }
    set term [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  dict lappend registers $branch $pin
  dict set gate_of [get_full_name $pin] $gate
}
set master [[sta::sta_to_db_inst [[sta::get_port_pin_error pin [lindex $partitions 0]] instance]] getMaster]
puts "clock: [llength $partitions] partition pins, [join [lmap {branch pins} $registers {format "%d on %s" [llength $pins] $branch}] {, }]"

# LATENCIES
# Late arrivals of the rising edge, with the derates of the SDC.
foreach scene {slow fast} {
  set root [clock_arrival [get_pins clock_root/A] $scene]
  set pins {}
  foreach pin $partitions {
    lappend pins [clock_arrival $pin $scene]
  }
  lassign [spread $pins] pin_min pin_max pin_mean
  puts [format "clock %s: port to root %.1f ps, root to partition pin %.1f ps" $scene $root [expr {$pin_mean - $root}]]
  puts [format "clock %s: partition pins %.1f to %.1f ps, skew %.1f ps" $scene $pin_min $pin_max [expr {$pin_max - $pin_min}]]
  foreach pin $partitions arrival $pins {
    puts [format "clock %s: port to %s %.1f ps" $scene [get_full_name $pin] $arrival]
  }

  set all {}
  set names {}
  foreach branch [dict keys $registers] {
    set arrivals {}
    foreach pin [dict get $registers $branch] {
      lappend arrivals [clock_arrival $pin $scene]
      lappend names [get_full_name $pin]
    }
    lassign [spread $arrivals] low high mean
    puts [format "clock %s: top flops on %s %.1f to %.1f ps, mean %.1f ps" $scene $branch $low $high $mean]
    lappend all {*}$arrivals
  }
  lassign [spread $all] low high mean
  puts [format "clock %s: top flops %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene $low $high $mean [expr {$high - $low}]]

  set latency [partition_latency [$master getName] $scene]
  if {[llength $latency]} {
    lassign $latency inside source
    set target [expr {$pin_mean + $inside}]
    set near 0
    set outside {}
    foreach arrival $all name $names {
      if {abs($arrival - $target) <= 40} {
        incr near
      } else {
        dict lappend outside [dict get $gate_of $name] [expr {$arrival - $target}]
      }
    }
    puts [format "clock %s: partition registers at %.1f + %.1f = %.1f ps (%s), top flop mean %+.1f ps from it,\
      top flops %+.1f to %+.1f ps, %.1f%% within 40 ps" $scene $pin_mean $inside $target $source \
      [expr {$mean - $target}] [expr {$low - $target}] [expr {$high - $target}] [expr {100.0 * $near / [llength $all]}]]
    set counts {}
    dict for {gate offsets} $outside {
      lappend counts [list [llength $offsets] $gate [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 0 $counts] 0 9] {
      lassign $entry count gate low high
      puts [format "clock %s: %d registers of %s outside 40 ps, %+.1f to %+.1f ps" $scene $count $gate $low $high]
    }
  } else {
    puts "clock $scene: the $scene partition view carries no clock tree latency"
  }
}

# CLOCK PIN SLEW
# The worst of both corners, which is the slow one.
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock: worst register clock slew %.1f ps at %s, %d clock pins over 60 ps" $worst $worst_pin $over]

# SLACK
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts [format "slack %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set failing 0
set worst ""
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "slack slow: %d clock gate enables, %d failing, worst %.1f ps" [llength $enables] $failing $worst]
