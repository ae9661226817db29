set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# A gate's registers lie up to 350 um apart, and the distance between them and
# the gate is covered either by the enable or by the tree below the gate.
# Copies at the registers put it into the enable nets, where slew repair
# strings BUFx2 every 15 um or so (500 ps for one net in a trial), so each gate
# stays where placement put it, beside its enable logic, and the tree builder
# reaches its registers from there. ICGx4 loads the tree no more than ICGx1 and
# drives the first level of that tree faster.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock: $gates clock gates resized to [$gate_master getName]"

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
# The trunk nets are routed alone, ahead of the other clock nets, on M6 and M7
# at three times the width and twice the spacing (clock_first.tcl,
# CLOCK_TRUNK_LAYERS), and the detailed route keeps their wires as they are.
# Routed with the other clock nets on M4 to M7, the trunk ran along the spine
# on M4 and M5, and after detailed routing the partition pins came up to 40 ps
# later than at global route and 35 ps apart (run r29). With the signals held
# back the router has no reason to drop the rule, as it did in the crowded
# spine (run r7). The deck forbids an M6 or M7 width that is an even multiple
# of the minimum (M6.W.3, M7.W.3): twice the width left 10 markers on the
# trunk in run r41.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  odb::dbBoolProperty_create [$block findNet $name] clock_trunk 1
}

# CLOCK GATES AMONG THEIR REGISTERS
# Each gate is put on the register of its own nearest the middle of the
# others, and legalization finds it a site there. Beside its enable logic a
# gate drove a tree over up to 350 um, so it had to be clocked early, and 43
# of 124 enables failed setup by up to 402 ps at global route (run r20). The
# enable net takes the distance instead (36 failing by up to 327 ps at global
# route in run r31b, where the router took some of them round the spine).
proc sinks_of {gate} {
  set sinks {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  return $sinks
}

set moved 0
foreach pin $gate_pins {
  set gate [$pin getInst]
  set sinks [sinks_of $gate]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $sinks]}]
  set middle_y [expr {$sum_y / [llength $sinks]}]
  set nearest ""
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sink
      set best $distance
    }
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation {*}[[$nearest getInst] getLocation]
  lassign [$gate getLocation] x y
  set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
}
puts [format "clock: %d clock gates put among their registers, %.1f um moved on average" [llength $gate_pins] \
  [expr {$moved / max(1, [llength $gate_pins]) / double($dbu)}]]

# TOP REGISTER BRANCHES
# Every top register and clock gate hangs on the column of the H-tree nearest
# it in x, so that no top tree spans more than one column pitch; from one tap
# at the root the trees below ran along up to 290 um of spine (run r20). The
# ungated flops of a column hang on a tap fed from the net ahead of its leaf
# buffer, so they see the leaf's arrival. The delay that lands the registers
# on the partition registers is added once the trees below the taps exist
# (DELAY AHEAD OF THE TOP REGISTERS).
#
# The clock gates of a column hang on a fast tap on the root net, where it
# passes the column (at the branch buffer for the outer columns), two
# buffers ahead of the leaf net. Fed from the leaf net (run r31), the gate
# with the widest tree (u_book_port.u_open_gate, 51 registers over 190 by
# 101 um, 244 ps from the gate to its latest register) brought its
# registers 124 ps after the partition registers at global route. The
# tap's delay is set by the gate with the latest registers, and pads ahead
# of every other gate delay it as far as its registers need; a gate with a
# shallow tree is then clocked late, which its enable needs.
set row [[$root getMaster] getHeight]
set ::clock_leaf_x [lsort -integer [dict keys $columns]]
proc column_of {x} {
  set best 0
  foreach column_x $::clock_leaf_x index [lsearch -all $::clock_leaf_x *] {
    if {abs($x - $column_x) < abs($x - [lindex $::clock_leaf_x $best])} {
      set best $index
    }
  }
  return $best
}

set loads {}
foreach pin $flop_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend loads flops_[column_of $x] $pin
}
foreach pin $gate_pins {
  lassign [[[$pin getInst] findITerm GCLK] getAvgXY] found x y
  dict lappend loads gates_[column_of $x] $pin
}

set root_net [[$root findITerm Y] getNet]
set branch_x [lmap point [lindex $levels 1] {lindex $point 0}]
set ::clock_taps {}
foreach x $::clock_leaf_x leaf $drivers column [lsearch -all $::clock_leaf_x *] {
  lassign [$leaf getLocation] leaf_left leaf_bottom
  set centre_y [expr {$leaf_bottom + $row / 2}]
  set gate_x [expr {min(max($x, [tcl::mathfunc::min {*}$branch_x]), [tcl::mathfunc::max {*}$branch_x])}]
  foreach {branch master tap_x feed} [list gates BUFx12f_ASAP7_75t_L $gate_x $root_net \
    flops BUFx4_ASAP7_75t_L [expr {$x + 4 * $dbu}] [[$leaf findITerm A] getNet]] {
    if {![dict exists $loads ${branch}_$column]} {
      continue
    }
    set tap [clock_buffer clock_${branch}_$column $master $tap_x [expr {$centre_y + 2 * $row}]]
    [$tap findITerm A] connect $feed
    foreach pin [dict get $loads ${branch}_$column] {
      $pin connect [[$tap findITerm Y] getNet]
    }
    dict set ::clock_taps ${branch}_$column $tap
    puts "clock: column $column, [llength [dict get $loads ${branch}_$column]] pins on [$tap getName]\
      at [expr {double($tap_x) / $dbu}] um, fed from [$feed getName]"
  }
}

# LEGAL PLACES
# The trunk, the taps and the clock gates are legalized and then held FIRM.
# The tree builder would otherwise move a tap or a gate to the middle of its
# loads (one gate went 174 um from its enable driver in a trial), and repair
# would move one buffer of a level and not its twin. The trunk nets are
# dont_touch for the same reason.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name [concat $trunk_nets [lmap tap [dict values $::clock_taps] {$tap getName}]] {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_nets $trunk_nets]

# TREE BUILDER NETS
# clock_tree_synthesis builds only the nets listed here, so the trunk stays as
# placed. A net behind a clock gate gets a tree only if it is listed, and so
# does every other clock.
set tree_nets [lmap tap [dict values $::clock_taps] {$tap getName}]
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
# At the slow corner every top register of clk is brought to the mean arrival
# at the partition pins plus the partition latency. Buffers behind each tap
# move the late end of its branch onto that target, and pads ahead of each
# earlier leaf driver of the tree lift its registers to it. This runs when clock_tree_synthesis returns, because the
# trees below the taps do not exist before.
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

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The tree builder's dummy loads drive nothing.
proc dummy_load {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Top registers of clk grouped by the driver of their clock net, with the
# branch and the clock gate that each driver hangs from. A driver qualifies
# for pads only if it drives registers alone.
proc leaf_groups {} {
  set block [ord::get_db_block]
  set taps {}
  dict for {branch tap} $::clock_taps {
    dict set taps [$tap getName] $branch
  }
  set groups {}
  set branches {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set leaf [[$net getFirstOutput] getInst]
    set name [$leaf getName]
    if {![dict exists $branches $name]} {
      set driver $leaf
      set gate ""
      while {![dict exists $taps [$driver getName]]} {
        if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
          set gate [$driver getName]
        }
        set source [[[clock_input $driver] getNet] getFirstOutput]
        if {$source eq "NULL"} {
          error "clock: [get_full_name $pin] is not below a top register tap"
        }
        set driver [$source getInst]
      }
      set pure [expr {![dict exists $::clock_chain $name]}]
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [dummy_load [$load getInst]]} {
          continue
        }
        if {[[$load getMTerm] getName] ne "CLK" || [string match ICG* [[[$load getInst] getMaster] getName]]} {
          set pure 0
        }
      }
      dict set branches $name [list [dict get $taps [$driver getName]] $pure $gate]
    }
    dict lappend groups $name [clock_arrival $pin slow]
  }
  return [list $groups $branches]
}

# The late end of the flops' branch is the 90th percentile of its leaf means,
# and that of the gates' branch its latest leaf mean.
proc late_ends {} {
  lassign [leaf_groups] groups branches
  set means {}
  dict for {leaf arrivals} $groups {
    dict lappend means [lindex [dict get $branches $leaf] 0] [mean $arrivals]
  }
  set ends {}
  dict for {branch values} $means {
    dict set ends $branch [quantile $values [expr {[string match gates_* $branch] ? 1.0 : 0.9}]]
  }
  return $ends
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}

# A net of the tree whose farthest clock pin sees an edge slower than the
# limit is split in two along the longer side of its pins, each half behind a
# buffer of its own at its middle, fed from the same driver; halves that are
# still slow are split again. The tree builder stops at 15 pins a leaf
# whatever their spread, and leaf nets below the clock gates that reach from
# the centre channel into the spine spanned up to 126 um (run r29).
proc split_slow_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  for {set pass 0} {$pass < 3} {incr pass} {
    retime
    set slow {}
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
      if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![$net isDoNotTouch]} {
        dict set slow [$net getName] $net
      }
    }
    if {![dict size $slow]} {
      break
    }
    dict for {name net} $slow {
      set sinks {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lassign [$sink getAvgXY] found x y
          lappend sinks [list $sink $x $y]
        }
      }
      if {[llength $sinks] < 2} {
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
          set sum_x [expr {$sum_x + [lindex $sink 1]}]
          set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set buffer [clock_buffer clock_split_$split BUFx12f_ASAP7_75t_L \
          [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
        foreach sink $group {
          [lindex $sink 0] connect [[$buffer findITerm Y] getNet]
        }
        [$buffer findITerm A] connect $net
        incr split
      }
    }
    puts "clock: split pass $pass, [dict size $slow] nets over [format %.0f $limit] ps of clock slew"
  }
  puts "clock: $split buffers split slow tree nets"
}

proc add_top_register_delay {args} {
  set block [ord::get_db_block]
  set row [[[$block findInst clock_root] getMaster] getHeight]

  # SLOW TREE NETS
  # The limit is sign-off's 60 ps at the typical corner, read here at the slow
  # corner on placement estimates. At a far pin the wire sets the edge, and
  # both corners read about the same (run r29: 282.7 ps at the slow corner,
  # 279.2 ps at sign-off's typical one).
  split_slow_nets 60.0
  retime
  set pins {}
  foreach name $::clock_partition_pins {
    lappend pins [clock_arrival [get_pins $name] slow]
  }
  lassign $::clock_partition_latency latency source
  set target [expr {[mean $pins] + $latency}]
  puts [format "clock: partition pins at %.1f ps, partition latency %.1f ps (%s), target %.1f ps" \
    [mean $pins] $latency $source $target]

  # BRANCH DELAY
  # Each tap takes buffers until the late end of its branch reaches the
  # target; the gates' tap stops short of it. The first guess of a buffer's
  # delay is the tap's own, whose input edge is slower. Later passes take the
  # delay that the added buffers gave.
  set taps $::clock_taps
  set ::clock_chain {}
  set stages {}
  set added {}
  dict for {key tap} $taps {
    dict set ::clock_chain [$tap getName] 1
    dict set added $key {}
    dict set stages $key [expr {[clock_arrival [get_pins [$tap getName]/Y] slow] \
      - [clock_arrival [get_pins [$tap getName]/A] slow]}]
  }
  set ends [late_ends]
  foreach phase [list [dict keys $taps]] {
    for {set pass 0} {$pass < 4} {incr pass} {
      set changed 0
      set before_ends $ends
      set counts {}
      foreach key $phase {
        set tap [dict get $taps $key]
        set steps [expr {($target - [dict get $ends $key]) / [dict get $stages $key]}]
        set count [expr {max(0, [string match gates_* $key] ? int(floor($steps)) : round($steps))}]
        dict set counts $key $count
        if {$count} {
          puts [format "clock: %s late end at %.1f ps, %d buffers of %.1f ps added" $key \
            [dict get $ends $key] $count [dict get $stages $key]]
        }
        lassign [$tap getLocation] x y
        set net [[$tap findITerm Y] getNet]
        for {set index 0} {$index < $count} {incr index} {
          set name [$tap getName]_delay_[llength [dict get $added $key]]
          set delay [clock_buffer $name [[$tap getMaster] getName] $x \
            [expr {$y + ([llength [dict get $added $key]] + 1) * $row}]]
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
          dict lappend added $key $name
          dict set ::clock_chain $name 1
        }
        incr changed $count
      }
      if {!$changed} {
        break
      }
      retime
      set ends [late_ends]
      dict for {key count} $counts {
        if {$count} {
          dict set stages $key [expr {([dict get $ends $key] - [dict get $before_ends $key]) / $count}]
        }
      }
    }
  }

  # LEAF PADS
  # A pad is a BUFx2 ahead of a driver's clock input. Pads that every leaf
  # below one clock gate needs go ahead of the gate instead, which gives its
  # enable path that time too. A pad's delay is guessed first and then taken
  # from what the pads of the last pass gave.
  set pad_master BUFx2_ASAP7_75t_L
  set pad_delay 20.0
  set pads {}
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [leaf_groups] groups branches
    set counts {}
    set below {}
    dict for {leaf arrivals} $groups {
      lassign [dict get $branches $leaf] branch pure gate
      set count [expr {round(($target - [mean $arrivals]) / $pad_delay)}]
      dict set counts $leaf [expr {$pure && $count > 0 ? $count : 0}]
      if {$gate ne ""} {
        dict lappend below $gate $leaf
      }
    }
    set padded {}
    dict for {leaf count} $counts {
      if {$count} {
        dict set padded $leaf [list [mean [dict get $groups $leaf]] $count]
      }
    }
    set places {}
    dict for {gate leaves} $below {
      set least [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $counts $leaf}]]
      if {$least} {
        dict set places $gate $least
        foreach leaf $leaves {
          dict set counts $leaf [expr {[dict get $counts $leaf] - $least}]
        }
      }
    }
    dict for {leaf count} $counts {
      if {$count} {
        dict set places $leaf $count
      }
    }
    set gates 0
    dict for {name count} $places {
      set inst [$block findInst $name]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
      }
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set pad [clock_buffer clock_pad_[llength $pads] $pad_master $x [expr {$y + ($index + 1) * $row}]]
        [$pad findITerm A] connect [$input getNet]
        $input connect [[$pad findITerm Y] getNet]
        lappend pads [$pad getName]
      }
    }
    puts [format "clock: pass %d, %d leaves padded, %d clock gates padded, %d pads of %.1f ps in all" \
      $pass [dict size $padded] $gates [llength $pads] $pad_delay]
    if {![dict size $padded]} {
      break
    }
    retime
    lassign [leaf_groups] groups branches
    set shift 0.0
    set count 0
    dict for {leaf result} $padded {
      lassign $result before number
      set shift [expr {$shift + [mean [dict get $groups $leaf]] - $before}]
      incr count $number
    }
    set pad_delay [expr {max(5.0, $shift / $count)}]
  }

  lassign [leaf_groups] groups branches
  set by_branch {}
  dict for {leaf arrivals} $groups {
    dict lappend by_branch [lindex [dict get $branches $leaf] 0] {*}$arrivals
  }
  set nets $pads
  dict for {branch arrival_list} $by_branch {
    puts [format "clock: %s now at %.1f ps (%.1f to %.1f)" $branch [mean $arrival_list] \
      [tcl::mathfunc::min {*}$arrival_list] [tcl::mathfunc::max {*}$arrival_list]]
  }
  dict for {key tap} $taps {
    lappend nets [$tap getName]
    lappend nets {*}[dict get $added $key]
  }
  set_dont_touch [get_nets $nets]

  # Timing repair would otherwise swap clock buffers and gates to SLVT, which
  # the plan keeps for data paths and which moves the branch off its target.
  # Supplies are connected first, because global_connect skips a dont_touch
  # instance.
  global_connect
  set drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      [[$net getFirstOutput] getInst] setDoNotTouch 1
      incr drivers
    }
  }
  puts "clock: $drivers clock drivers dont_touch"
}
trace add execution clock_tree_synthesis leave add_top_register_delay
