set level $::env(VIEWS_LEVEL)
set ports [open $::env(VIEWS_PORTS) w]

# Each view is read between begin and end lines, so that the log's warnings
# and errors can be laid to it.
proc judged {view body} {
  puts "views-check: begin $view"
  if {[catch {uplevel #0 $body} message]} {
    puts "views-check: error $view: $message"
  }
  puts "views-check: end $view"
}

proc port {view name direction} {
  puts $::ports [join [list $view $name [string tolower $direction]] \t]
}

# LIBRARIES
foreach file $::env(VIEWS_LEFS) {
  read_lef $file
}
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}

# ABSTRACT
if {[info exists ::env(VIEWS_LEF)]} {
  judged lef {
    read_lef $::env(VIEWS_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "no macro $level"
    }
    puts $::ports [join [list lef_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] \t]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        port lef [$mterm getName] [$mterm getIoType]
      } else {
        puts $::ports [join [list lef_supply [$mterm getName]] \t]
      }
    }
  }
}

# TIMING MODELS
# A model is read in a session without the netlist, whose top module has the
# same name.
foreach {corner file} [expr {[info exists ::env(VIEWS_MODELS)] ? $::env(VIEWS_MODELS) : {}}] {
  judged lib_$corner [string map [list CORNER $corner FILE $file] {
    read_liberty FILE
    set cell [get_lib_cells ${level}_CORNER/$level]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set lib_port [$iterator next]
      if {[$lib_port is_pwr_gnd]} {
        continue
      }
      set direction [get_property $lib_port direction]
      if {[$lib_port is_bus]} {
        set members [$lib_port member_iterator]
        while {[$members has_next]} {
          port lib_CORNER [get_name [$members next]] $direction
        }
        $members finish
      } else {
        port lib_CORNER [get_name $lib_port] $direction
      }
    }
    $iterator finish
  }]
}

# NETLIST
if {[info exists ::env(VIEWS_NETLIST)]} {
  judged netlist {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $level
    # A cell that no Liberty file defines is linked as an empty black box.
    set unlinked {}
    foreach inst [sta::network_leaf_instances] {
      if {[$inst liberty_cell] eq "NULL"} {
        dict incr unlinked [[$inst cell] name]
      }
    }
    if {[dict size $unlinked]} {
      error "cells without a timing model: [lrange [dict keys $unlinked] 0 9]"
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      port netlist [$bterm getName] [$bterm getIoType]
    }
  }
}

# PARASITICS
# A driver without a load has no wire to extract: the tree's dummy loads
# (clkload*), tie cells whose net lost its loads, and unread input ports.
# Every other driver must be annotated.
proc unannotated {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set unloaded [dict create port 0 clkload 0 tie 0 other 0]
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [$pin net]
      } elseif {[llength [set pin [get_ports -quiet $name]]] == 1} {
        set net [get_nets -quiet $name]
      }
      if {[llength $pin] == 1 && ($net in {NULL {}} || [llength [get_pins -quiet -of_objects $net]] +
                                   [llength [get_ports -quiet -of_objects $net]] == 1)} {
        if {![string match */* $name]} {
          dict incr unloaded port
        } elseif {[string match clkload* $name]} {
          dict incr unloaded clkload
        } elseif {[string match TIE* [get_property [get_cells [file dirname $name]] ref_name]]} {
          dict incr unloaded tie
        } else {
          dict incr unloaded other
        }
      } else {
        lappend loaded $name
      }
    }
  }
  if {![info exists partial]} {
    error "no annotation report"
  }
  puts $::ports [join [list annotation_$corner [llength $loaded] $partial [dict values $unloaded] [lrange $loaded 0 4]] \t]
}

foreach {corner file} [expr {[info exists ::env(VIEWS_SPEFS)] ? $::env(VIEWS_SPEFS) : {}}] {
  judged spef_$corner "
    read_spef $file
    unannotated $corner
  "
}

# CONSTRAINTS
if {[info exists ::env(VIEWS_SDC)]} {
  judged sdc_$::env(VIEWS_MODE) {
    read_sdc $::env(VIEWS_SDC)
    foreach clock [all_clocks] {
      puts $::ports [join [list clock_$::env(VIEWS_MODE) [get_name $clock]] \t]
    }
  }
}

close $ports
