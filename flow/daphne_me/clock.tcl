set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE CLONES
# The registers behind one gate can lie along half the spine, and the tree that
# reaches them all from one gate is several levels deeper than its neighbours'.
# A gate whose registers span more than 80 um is copied, and each copy clocks
# the registers of one stretch of at most 80 um.
set gate_span [expr {80 * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks [list [lindex [$sink getAvgXY] 1] $sink]
    }
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $sinks] {
    lassign $entry x sink
    if {[llength $group] && $x - $start > $gate_span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $x
    }
    lappend group $sink
  }
  lappend groups $group

  # The gate keeps the stretch nearest to it.
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set kept 0
  set nearest ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach sink [lindex $groups $index] {
      set distance [expr {abs([lindex [$sink getAvgXY] 1] - $gate_x)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept $index
      }
    }
  }
  set copy 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $kept} {
      continue
    }
    set group [lindex $groups $index]
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$copy"]
    foreach term [$gate getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $sink connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock: $clones clock gate copies"

# CLOCK PINS
set port [$block findBTerm clk]
set port_net [$port getNet]
set partition_pins {}
set gate_pins {}
set flop_pins {}
foreach pin [$port_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
puts "clock: [llength $partition_pins] partition pins, [llength $gate_pins] clock gates\
  and [llength $flop_pins] flops on clk"

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# BRANCH POINTS
# Each column of partitions is fed midway between its two clock pins, and each
# buffer above sits midway between the two that it drives, so both branches of
# a level have the same length.
set columns {}
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
set points {}
foreach x [lsort -integer [dict keys $columns]] {
  set ys {}
  foreach pin [dict get $columns $x] {
    lappend ys [lindex [$pin getAvgXY] 2]
  }
  if {[llength $ys] != 2} {
    error "clock: [llength $ys] partition clock pins at x = [expr {double($x) / $dbu}] um, 2 expected"
  }
  lappend points [list $x [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]
}
set levels [list $points]
while {[llength $points] > 1} {
  if {[llength $points] % 2} {
    error "clock: [llength $points] branch points cannot be paired"
  }
  set upper {}
  foreach {first second} $points {
    lappend upper [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
      [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
  }
  set points $upper
  set levels [linsert $levels 0 $points]
}

# ENTRY AND ROOT
# The port's driver gives the 145 um climb to the root a slow edge, so a buffer
# beside the pin takes it.
set trunk_buffer BUFx12f_ASAP7_75t_L
lassign [lindex $levels 0 0] root_x root_y
lassign [$port getFirstPinLocation] found port_x port_y
set step [expr {$root_y > $port_y ? 3 * $dbu : -3 * $dbu}]
set entry [clock_buffer clock_entry $trunk_buffer $port_x [expr {$port_y + $step}]]
[$entry findITerm A] connect $port_net
set root [clock_buffer clock_root $trunk_buffer $root_x $root_y]
[$root findITerm A] connect [[$entry findITerm Y] getNet]
set trunk_nets {clock_entry clock_root}

# H-TREE
set drivers [list $root]
for {set level 1} {$level < [llength $levels]} {incr level} {
  set last [expr {$level == [llength $levels] - 1}]
  set buffers {}
  foreach point [lindex $levels $level] {
    set index [llength $buffers]
    set name [expr {$last ? "clock_leaf_$index" : "clock_branch_${level}_$index"}]
    set buffer [clock_buffer $name $trunk_buffer {*}$point]
    [$buffer findITerm A] connect [[[lindex $drivers [expr {$index / 2}]] findITerm Y] getNet]
    lappend buffers $buffer
    lappend trunk_nets $name
  }
  set drivers $buffers
}
foreach x [lsort -integer [dict keys $columns]] leaf $drivers {
  foreach pin [dict get $columns $x] {
    $pin connect [[$leaf findITerm Y] getNet]
  }
}
set lengths {}
for {set level 1} {$level < [llength $levels]} {incr level} {
  lassign [lindex $levels $level 0] x y
  lassign [lindex $levels [expr {$level - 1}] 0] parent_x parent_y
  lappend lengths [format %.1f [expr {(abs($x - $parent_x) + abs($y - $parent_y)) / double($dbu)}]]
}
lassign [lindex $levels end 0] x y
lappend lengths [format %.1f [expr {abs($y - [lindex [[lindex $partition_pins 0] getAvgXY] 2]) / double($dbu)}]]
puts "clock: root at ([expr {double($root_x) / $dbu}], [expr {double($root_y) / $dbu}]) um,\
  branches of $lengths um"

# TRUNK ROUTING
create_ndr -name clock_trunk -width *1 -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# TOP REGISTER BRANCHES
# The clock gates and the ungated flops each hang on a tap of the root. The
# delay that lands them on the partition registers is added behind each tap
# once the tree below it exists (DELAY AHEAD OF THE TOP REGISTERS).
set tap_buffer BUFx4_ASAP7_75t_L
set ::clock_taps {}
foreach {branch pins side} [list gates $gate_pins -1 flops $flop_pins 1] {
  set tap [clock_buffer clock_$branch $tap_buffer [expr {$root_x + $side * 4 * $dbu}] $root_y]
  [$tap findITerm A] connect [[$root findITerm Y] getNet]
  foreach pin $pins {
    $pin connect [[$tap findITerm Y] getNet]
  }
  dict set ::clock_taps $branch $tap
}

# LEGAL PLACES
# The trunk and the taps are legalized and then held FIRM. The tree builder
# would otherwise move a tap to the middle of its loads, and repair would move
# one buffer of a level and not its twin. Their nets are dont_touch for the
# same reason.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name [concat $trunk_nets clock_gates clock_flops] {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_nets $trunk_nets]

# TREE BUILDER NETS
# clock_tree_synthesis builds only the nets listed here, so the trunk stays as
# placed. A net behind a clock gate gets a tree only if it is listed, and so
# does every other clock.
set tree_nets {clock_gates clock_flops}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $port_net} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
puts "clock: [llength $tree_nets] nets left to clock_tree_synthesis"

# PARTITION LATENCY
# A partition view written after the partition's clock tree carries the latency
# from its clock pin to its registers as a clock tree path. Its late rising
# value is what the top registers are compared with. A view written before the
# tree has a minimum of zero, and PARTITION_CLOCK_LATENCY stands in.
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
  return [list $::env(PARTITION_CLOCK_LATENCY) PARTITION_CLOCK_LATENCY]
}
set ::clock_partition_pins {}
foreach pin $partition_pins {
  lappend ::clock_partition_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
set ::clock_partition_latency [partition_latency [[[[lindex $partition_pins 0] getInst] getMaster] getName] slow]

# DELAY AHEAD OF THE TOP REGISTERS
# At the slow corner the mean late arrival at each branch's registers is set to
# the mean arrival at the partition pins plus the partition latency, by buffers
# inserted behind the branch's tap. This runs when clock_tree_synthesis returns,
# because the trees below the taps do not exist before.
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
    error "clock: no clk arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc branch_arrivals {} {
  set taps {}
  dict for {branch tap} $::clock_taps {
    dict set taps [$tap getName] $branch
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    while {1} {
      set source [[$term getNet] getFirstOutput]
      if {$source eq "NULL"} {
        error "clock: [get_full_name $pin] is not below a top register tap"
      }
      set driver [$source getInst]
      if {[dict exists $taps [$driver getName]]} {
        break
      }
      set term [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    }
    dict lappend arrivals [dict get $taps [$driver getName]] [clock_arrival $pin slow]
  }
  return $arrivals
}

proc add_top_register_delay {args} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set pins {}
  foreach name $::clock_partition_pins {
    lappend pins [clock_arrival [get_pins $name] slow]
  }
  lassign $::clock_partition_latency latency source
  set target [expr {[mean $pins] + $latency}]
  puts [format "clock: partition pins at %.1f ps, partition latency %.1f ps (%s), target %.1f ps" \
    [mean $pins] $latency $source $target]

  # The first guess of a buffer's delay is the tap's own, whose input edge is
  # slower. Later passes take the delay that the added buffers gave.
  set row [[[[ord::get_db_block] findInst clock_root] getMaster] getHeight]
  set arrivals [branch_arrivals]
  set stages {}
  set added {}
  set before_means {}
  dict for {branch tap} $::clock_taps {
    dict set stages $branch [expr {[clock_arrival [get_pins [$tap getName]/Y] slow] \
      - [clock_arrival [get_pins [$tap getName]/A] slow]}]
    dict set added $branch {}
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    dict for {branch tap} $::clock_taps {
      set before [mean [dict get $arrivals $branch]]
      set count [expr {max(0, round(($target - $before) / [dict get $stages $branch]))}]
      if {$count} {
        puts [format "clock: %s at %.1f ps, %d buffers of %.1f ps added" $branch $before $count [dict get $stages $branch]]
      }
      lassign [$tap getLocation] x y
      set net [[$tap findITerm Y] getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name clock_${branch}_delay_[llength [dict get $added $branch]]
        set delay [clock_buffer $name [[$tap getMaster] getName] $x [expr {$y + ([llength [dict get $added $branch]] + 1) * $row}]]
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        foreach load $loads {
          $load connect [[$delay findITerm Y] getNet]
        }
        [$delay findITerm A] connect $net
        dict lappend added $branch $name
      }
      dict set before_means $branch [list $before $count]
      incr changed $count
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals [branch_arrivals]
    dict for {branch result} $before_means {
      lassign $result before count
      if {$count} {
        dict set stages $branch [expr {([mean [dict get $arrivals $branch]] - $before) / $count}]
      }
    }
  }

  set nets {}
  dict for {branch arrival_list} $arrivals {
    puts [format "clock: %s now at %.1f ps (%.1f to %.1f)" $branch [mean $arrival_list] \
      [tcl::mathfunc::min {*}$arrival_list] [tcl::mathfunc::max {*}$arrival_list]]
    lappend nets [[dict get $::clock_taps $branch] getName] {*}[dict get $added $branch]
  }
  set_dont_touch [get_nets $nets]

  # Timing repair would otherwise swap clock buffers and gates to SLVT, which
  # the plan keeps for data paths and which moves the branch off its target.
  # Supplies are connected first, because global_connect skips a dont_touch
  # instance.
  global_connect
  set drivers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      [[$net getFirstOutput] getInst] setDoNotTouch 1
      incr drivers
    }
  }
  puts "clock: $drivers clock drivers dont_touch"
}
trace add execution clock_tree_synthesis leave add_top_register_delay
