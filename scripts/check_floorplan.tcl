set block_name $::env(FLOORPLAN_BLOCK)
set failures {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# TARGETS
set targets [dict create \
  credit_bank [dict create \
    utilization 52.0 utilization_tolerance 1.5 \
    halo_pin_side 2.0 halo_other 1.0 \
    sram_orient {0 MY 1 R0 2 MY 3 R0} sram_facing {0 east 1 west 2 east 3 west} \
    port_sides {* north} \
    min_layer M2 max_layer M5 supply_layer M5 \
    chains {clk:0:4}] \
  daphne_me [dict create \
    aspect 2.0 margin 5.0 channel 10.0 channel_max 12.0 spine 30.0 spine_tolerance 5.0 \
    bank_rows {south {0 1 2 3} north {4 5 6 7}} bank_orient {south R0 north MX} \
    port_sides {bk_* west ord_* north fill_* east * south} \
    min_layer M2 max_layer M7 supply_layer M9 \
    chains {clk:32:7 hclk:39:1} partition_chains {8 4}]]
if {![dict exists $targets $block_name]} {
  error "check_floorplan: no targets for $block_name"
}
set target [dict get $targets $block_name]

# SETTINGS
# Plain assignments of the block's config.mk; a value built from other
# variables is kept as written.
set settings {}
set file [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

foreach {name key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
  if {[setting $name] ne [dict get $target $key]} {
    fail "setting $name is [setting $name], target [dict get $target $key]"
  }
}
if {[setting SCAN_CHAINS] ne [dict get $target chains]} {
  fail "setting SCAN_CHAINS is [setting SCAN_CHAINS], target [dict get $target chains]"
}

# DATABASE
read_db $::env(FLOORPLAN_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]

foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set written [setting $name]
  set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach a $actual w $written {
    if {$w eq "" || ![string is double $w] || ![near $a $w 0.3]} {
      fail "$name is $actual in the database, $written in the settings"
      break
    }
  }
}

# UTILIZATION
# Standard cells, taps and macros over the core area, fill left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
  if {![near $utilization [dict get $target utilization] [dict get $target utilization_tolerance]]} {
    fail [format "utilization %.1f%%, target %.1f%%" $utilization [dict get $target utilization]]
  }
}

# PIN SIDES
proc side_of {box} {
  upvar #0 die die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], target $supply_layer"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {pattern side} [dict get $target port_sides] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [side_of $box]
      if {$side ne $expected} {
        fail "port $name is on the $side edge, target $expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        fail "port $name is on [[$box getTechLayer] getName], above [dict get $target max_layer]"
      }
    }
  }
}

# SRAMS
# Width of the hard blockage that runs along the whole of one side of a box.
proc keep_out {block box side} {
  set width 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    switch $side {
      west {set touches [expr {[$area xMax] == [$box xMin] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]; set size [$area getDX]}
      east {set touches [expr {[$area xMin] == [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]; set size [$area getDX]}
      north {set touches [expr {[$area yMin] == [$box yMax] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]}]; set size [$area getDY]}
    }
    if {$touches} {
      set width [expr {max($width, [um $size])}]
    }
  }
  return $width
}

if {$block_name eq "credit_bank"} {
  set halo_pin [setting SRAM_HALO_PIN_SIDE]
  set halo_other [setting SRAM_HALO_OTHER]
  if {$halo_pin != [dict get $target halo_pin_side] || $halo_other != [dict get $target halo_other]} {
    fail "settings give halos of $halo_pin um (pin side) and $halo_other um, target\
      [dict get $target halo_pin_side] and [dict get $target halo_other]"
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_sram_([0-3])} [$inst getName] -> number]} {
      dict set srams $number $inst
    }
  }
  if {[dict size $srams] != 4} {
    fail "found [dict size $srams] numbered SRAMs, target 4"
  }
  dict for {number inst} $srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne [dict get $target sram_orient $number]} {
      fail "S$number is $orient, target [dict get $target sram_orient $number]"
    }
    # pin edge after orientation, and the room in front of it
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        lappend pin_x [[$iterm getBBox] xMin]
      }
    }
    set facing [expr {[tcl::mathfunc::min {*}$pin_x] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    if {$facing ne [dict get $target sram_facing $number]} {
      fail "S$number pins face $facing, target [dict get $target sram_facing $number]"
    }
    set room [expr {$facing eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    dict for {other_number other} $srams {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
        set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
      } elseif {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
        set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
      }
    }
    if {[um $room] < 10.0} {
      fail [format "S%s pins face only %.1f um of logic column" $number [um $room]]
    }
    if {[um [expr {[$box yMin] - [$core yMin]}]] > 0.1} {
      fail "S$number does not stand on the south core edge"
    }
    # hard keep-outs: the pin side, the other side and the north edge
    set pin_side $facing
    set other_side [expr {$facing eq "east" ? "west" : "east"}]
    foreach {side wanted} [list $pin_side $halo_pin $other_side $halo_other north $halo_other] {
      set width [keep_out $block $box $side]
      if {![near $width $wanted 0.01]} {
        fail [format "S%s keep-out is %.2f um on its %s side, settings give %.2f" $number $width $side $wanted]
      }
    }
  }
}

# CROSSING THE BAND
# M2 and M4 are blocked over the SRAMs, so every net between the two logic
# columns runs through the band above them. A quarter of each track is kept
# back, as the global router's layer adjustment does.
if {$block_name eq "credit_bank" && [dict size $srams] == 4} {
  set inner_west [[dict get $srams 1] getBBox]
  set inner_east [[dict get $srams 2] getBBox]
  set middle [expr {([$inner_west xMax] + [$inner_east xMin]) / 2}]
  set band_bottom [expr {[$inner_west yMax] + round($halo_other * $dbu)}]
  set tracks 0
  foreach layer_name {M2 M4} {
    foreach y [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY] {
      if {$y > $band_bottom && $y < [$core yMax]} {
        incr tracks
      }
    }
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        if {$x < $middle} {set west 1} else {set east 1}
      }
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] xMin] < $middle} {set west 1} else {set east 1}
    }
    incr crossing [expr {$west && $east}]
  }
  set capacity [expr {int(0.75 * $tracks)}]
  puts "band: $crossing nets cross between the columns, $tracks tracks ($capacity after adjustment)"
  if {$crossing > $capacity} {
    fail "$crossing nets cross between the columns, the band holds $capacity"
  }
}

# PARTITION PLACEMENT
if {$block_name eq "daphne_me"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {![near [expr {$width / $height}] [dict get $target aspect] 0.04]} {
    fail [format "die is %.1f by %.1f um, target 2:1" $width $height]
  }
  set margin [dict get $target margin]
  foreach {row numbers} [dict get $target bank_rows] {
    set previous ""
    foreach number $numbers {
      set inst [$block findInst u_bank_$number]
      if {$inst eq "NULL"} {
        fail "u_bank_$number is missing"
        continue
      }
      set box [$inst getBBox]
      if {[$inst getOrient] ne [dict get $target bank_orient $row]} {
        fail "u_bank_$number is [$inst getOrient], target [dict get $target bank_orient $row]"
      }
      set edge_gap [expr {$row eq "south" ? [um [expr {[$box yMin] - [$die yMin]}]] : [um [expr {[$die yMax] - [$box yMax]}]]}]
      if {![near $edge_gap $margin 0.5]} {
        fail [format "u_bank_%s stands %.1f um from the %s edge, target %.1f" $number $edge_gap $row $margin]
      }
      if {$previous eq ""} {
        if {![near [um [expr {[$box xMin] - [$die xMin]}]] $margin 0.5]} {
          fail "u_bank_$number is not $margin um from the west edge"
        }
      } else {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$channel < [dict get $target channel] - 0.5 || $channel > [dict get $target channel_max]} {
          fail [format "channel west of u_bank_%s is %.1f um, target %.1f (at most %.1f)" \
            $number $channel [dict get $target channel] [dict get $target channel_max]]
        }
      }
      set previous $inst
      dict set row_boxes $row $box
    }
    if {![near [um [expr {[$die xMax] - [[$previous getBBox] xMax]}]] $margin 0.5]} {
      fail "the $row row is not $margin um from the east edge"
    }
  }
  set spine [um [expr {[[dict get $row_boxes north] yMin] - [[dict get $row_boxes south] yMax]}]]
  if {![near $spine [dict get $target spine] [dict get $target spine_tolerance]]} {
    fail [format "spine is %.1f um tall, target %.1f" $spine [dict get $target spine]]
  }
}

# SCAN CHAINS
# Walk each chain from its scan_in port through buffers, inverters and scan
# flops to scan_out, counting inversions: every scan flop inverts (QN).
proc next_stage {net} {
  set frontier [list [list $net 0]]
  set visited {}
  set found {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition "[$inst getName]/$pin" $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}

set lengths {}
foreach entry [dict get $target chains] {
  lassign [split $entry :] domain first count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain has no scan_in port net"
      continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set last ""
    while {1} {
      set next [next_stage $net]
      if {[llength $next] != 1} {
        fail "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $next] next stages"
        break
      }
      lassign [lindex $next 0] kind object through
      incr inversions $through
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $object"
        }
        if {$inversions % 2} {
          fail "chain $chain inverts from scan_in to scan_out"
        }
        break
      }
      if {$kind ne "flop"} {
        fail "chain $chain runs into $object"
        break
      }
      if {[dict get $scan_flops $object]} {
        fail "[$object getName] is in two chains"
        break
      }
      dict set scan_flops $object 1
      incr length
      incr inversions
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {sync.*first_stage} [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "scan: chain $chain ($domain) has $length flops"
    dict lappend lengths $domain $length
  }
}
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1 + [tcl::mathfunc::max {*}$counts] / 100} {
    fail "chains on $domain are unbalanced: $counts"
  }
}
set unchained 0
dict for {inst chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# PARTITION CHAINS AT THE TOP
if {[dict exists $target partition_chains]} {
  lassign [dict get $target partition_chains] partitions per_partition
  for {set number 0} {$number < $partitions} {incr number} {
    for {set chain 0} {$chain < $per_partition} {incr chain} {
      set top_chain [expr {$number * $per_partition + $chain}]
      set port [$block findBTerm "scan_in\[$top_chain\]"]
      set next [expr {$port eq "NULL" ? {} : [next_stage [$port getNet]]}]
      if {$next ne [list [list partition "u_bank_$number/scan_in\[$chain\]" 0]]} {
        fail "scan_in\[$top_chain\] does not reach u_bank_$number/scan_in\[$chain\]"
      }
      set inst [$block findInst u_bank_$number]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$chain\]"]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
          || [next_stage [$iterm getNet]] ne [list [list port "scan_out\[$top_chain\]" 0]]} {
        fail "u_bank_$number/scan_out\[$chain\] does not reach scan_out\[$top_chain\]"
      }
    }
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOORPLAN FAIL: $failure"
  }
  error "check_floorplan: $block_name misses [llength $failures] targets"
}
puts "FLOORPLAN PASS: $block_name"
