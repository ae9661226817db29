set corner $::env(SEGMENT_CORNER)
set partition $::env(SEGMENT_PARTITION)

# LIBRARIES, NETLISTS AND PARASITICS
foreach file $::env(SEGMENT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(SEGMENT_NETLISTS) {
  read_verilog $file
}
link_design $::env(SEGMENT_TOP)
set flat [expr {$::env(SEGMENT_TOP) ne $partition}]
set instances {}
if {$flat} {
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  read_spef $::env(SEGMENT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(SEGMENT_PARTITION_SPEF)
  }
} else {
  read_spef $::env(SEGMENT_PARTITION_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SEGMENT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::env(SEGMENT_SRAM)]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::env(SEGMENT_SRAM)]

sta::worst_slack -max

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# The chain of buffers from the clock port down to a pin, as driver pins.
proc drivers_of {pin} {
  set chain {}
  set net [get_nets -of_objects [get_pins $pin]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set name [get_full_name $driver]
    set chain [linsert $chain 0 $name]
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} {
      set input [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {$input eq ""} {
      break
    }
    set net [get_nets -of_objects $input]
  }
  return $chain
}

# REGISTERS
# Flops and SRAM clock pins, sorted by level; the SRAMs count as registers in
# all_registers too, so they are taken apart by their cell.
set sinks [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $instances} {
    set level $instance
  } elseif {!$flat} {
    set level $partition
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SEGMENT_SRAM) ? "sram" : "flop"}]
  dict lappend sinks $level,$kind [late $name]
}

# Loads of the partition's clock port, inside the partition.
proc port_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  return [lsort $loads]
}

if {!$flat} {
  foreach load [port_loads clk] {
    puts [format "segment %s %s port load %s at %.1f ps, slew %.1f ps" $corner $partition $load [late $load] [slew $load]]
  }
  foreach kind {flop sram} {
    puts "segment $corner $partition $kind from port: [spread [dict get $sinks $partition,$kind]]"
  }
  exit
}

# SEGMENTS
set root [late clock_root/A]
puts [format "segment %s root: port to root %.1f ps, slew at root input %.1f ps" $corner $root [slew clock_root/A]]
foreach instance $instances {
  set loads [port_loads $instance/clk]
  foreach load $loads {
    puts [format "segment %s %s port load %s at %.1f ps, slew %.1f ps" $corner $instance \
      [string range $load [string length $instance/] end] [late $load] [slew $load]]
  }
  foreach kind {flop sram} {
    puts "segment $corner $instance $kind from port: [spread [dict get $sinks $instance,$kind]]"
  }
  set stages {}
  foreach driver [drivers_of $instance/clk] {
    lappend stages [format "%s %.1f/%.1f" [get_full_name [get_cells -of_objects [get_pins $driver]]] [late $driver] [slew $driver]]
  }
  puts "segment $corner $instance path: [join $stages {, }]"
}
lassign [spread [dict get $sinks top,flop]] low high mean
puts [format "segment %s top: flops %.1f to %.1f (mean %.1f) ps from the port, %.1f to %.1f ps from the root" \
  $corner $low $high $mean [expr {$low - $root}] [expr {$high - $root}]]
