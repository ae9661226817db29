# CLOCK ROUTED FIRST
# Sourced before the global route (the top's PRE_GLOBAL_ROUTE_TCL, and the
# end of the partition's global_route.tcl) and before the detailed route
# (PRE_DETAIL_ROUTE_TCL).
#
# Before the global route, the clock nets are routed alone, globally and in
# detail, with every signal net held back as a special net. Their wires are
# then copied into special wires of the same nets, and the clock nets are
# made special in turn, so that the global router takes the clock's wires
# out of its capacity and routes the signals around them. Each clock net
# keeps its routed wire beside the copy and carries the property
# clock_first, and its guides are written to 5_1_clock_guides.txt.
#
# Before the detailed route, the copies are removed and the clock nets are
# ordinary nets again, with the wires and guides of their own route, which
# the detailed router takes as routed. Nets marked clock_trunk stay special,
# with their copies, through the detailed route, which routes the signals
# around the copies and leaves the trunk alone; sourced again after it (the
# top's POST_DETAIL_ROUTE_TCL), this file removes the copies and makes them
# ordinary nets with their own wires, which it keeps aside meanwhile, since
# the router destroys the wires of the nets that it holds special (run r48's
# first route). Given to the router as routed, the
# trunk lost 70 um of the top's root net at the spine's centre while the
# router cleared markers nearby, which left the net open between the clock
# gate taps (run r41); given as FIXED, it was read at the layer's width
# instead of the rule's three times, and signals came within the LEF's
# spacing of it at 205 places and shorted it once (run r42).
#
# The flow's pin_access of the global-route step is skipped: run with the
# clock nets special, it stopped in odb::dbITerm::setAccessPoint (signal 11).
# The detailed route finds its access points itself.
#
# With the clock competing for the spine's tracks, its upper nets left the
# spine and the top registers came 150 to 290 ps late (run r10); routed
# alone, the same tree put 95.7% of the top flops within 40 ps of the
# partition registers.

set block [ord::get_db_block]

proc clock_first_route_args {} {
  set args {}
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend args $flag $::env($variable)
    }
  }
  return $args
}

proc clock_first_guides {net} {
  set rows {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend rows [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return $rows
}

proc clock_first_add_guides {block rows} {
  set tech [[ord::get_db] getTech]
  foreach row $rows {
    lassign $row name layer via x0 y0 x1 y1 congested connected
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock_first: guide of unknown net $name"
    }
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $connected
  }
  return [llength $rows]
}

# One special box per routed segment and via of the net's wire. A path's
# points carry the layer's width and half of it as extension, unless given.
proc clock_first_copy {net} {
  set block [$net getBlock]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  # The decoder gives a patch without its box, so the boxes are read from the
  # wire's own data, in the same order: a RECT opcode (14 in the low five
  # bits) and its three operands, relative to the last point.
  set patches {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  # A net with a non-default rule (the top's trunk) is copied at its width.
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  set counts [dict create segment 0 via 0 rect 0]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension ""
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        if {$extension eq ""} {
          set extension [expr {$width / 2}]
        }
        if {[llength $last]} {
          lassign $last x0 y0 extension0
          set half [expr {$width / 2}]
          if {$x0 == $x && $y0 == $y} {
            # a repeated point ends nothing
          } elseif {$y0 == $y} {
            set xa [expr {min($x0, $x)}]
            set xb [expr {max($x0, $x)}]
            set ea [expr {$x0 < $x ? $extension0 : $extension}]
            set eb [expr {$x0 < $x ? $extension : $extension0}]
            odb::dbSBox_create $swire $layer [expr {$xa - $ea}] [expr {$y - $half}] \
              [expr {$xb + $eb}] [expr {$y + $half}] STRIPE
            dict incr counts segment
          } elseif {$x0 == $x} {
            set ya [expr {min($y0, $y)}]
            set yb [expr {max($y0, $y)}]
            set ea [expr {$y0 < $y ? $extension0 : $extension}]
            set eb [expr {$y0 < $y ? $extension : $extension0}]
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$ya - $ea}] \
              [expr {$x + $half}] [expr {$yb + $eb}] STRIPE
            dict incr counts segment
          } else {
            error "clock_first: diagonal segment on [$net getName]"
          }
        }
        set last [list $x $y $extension]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        lassign $last x y
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        } else {
          set via [$decoder getTechVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict incr counts via
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        set last [list $x $y [expr {[$layer getWidth] / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        if {![llength $patches]} {
          error "clock_first: more patches than RECT entries on [$net getName]"
        }
        lassign $last x y
        lassign [lindex $patches 0] dx1 dy1 dx2 dy2
        set patches [lrange $patches 1 end]
        odb::dbSBox_create $swire $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] STRIPE
        dict incr counts rect
      } \
      default {}
  }
  if {[llength $patches]} {
    error "clock_first: [llength $patches] RECT entries without a patch on [$net getName]"
  }
  return $counts
}

# A net's wire as a list of entries (paths, points, vias, patches, rules,
# junctions and terms), and the wire written again from that list, with
# every path ROUTED. The detailed router destroys the wires of the nets that
# it holds special, so the trunk's are kept this way across it.
proc clock_first_wire_records {net} {
  set wire [$net getWire]
  # The decoder gives a patch without its box, so the boxes are read from the
  # wire's own data, as in clock_first_copy.
  set patches {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend records [list PATH [$decoder getLayer] NULL]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend records [list JUNCTION [$decoder getJunctionValue] NULL]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend records [list SHORT [$decoder getJunctionValue] [$decoder getLayer] NULL]
      } \
      $odb::dbWireDecoder_RULE {
        lset records end end [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        lappend records [list POINT $id {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend records [list POINT_EXT $id {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend records [list TECH_VIA $id [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend records [list VIA $id [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend records [list RECT {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend records [list ITERM [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend records [list BTERM [$decoder getBTerm]]
      } \
      default {
        error "clock_first: wire op $opcode of [$net getName] not handled"
      }
  }
  if {[llength $patches]} {
    error "clock_first: [llength $patches] RECT entries without a patch on [$net getName]"
  }
  return $records
}

proc clock_first_wire_write {net records} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach record $records {
    set rest [lassign $record kind]
    switch -- $kind {
      PATH {
        lassign $rest layer rule
        if {$rule eq "NULL"} { $encoder newPath $layer ROUTED } else { $encoder newPath $layer ROUTED $rule }
      }
      JUNCTION {
        lassign $rest old rule
        set jct [dict get $ids $old]
        if {$rule eq "NULL"} { $encoder newPath $jct ROUTED } else { $encoder newPath $jct ROUTED $rule }
      }
      SHORT {
        lassign $rest old layer rule
        set jct [dict get $ids $old]
        if {$rule eq "NULL"} { $encoder newPathShort $jct $layer ROUTED } else { $encoder newPathShort $jct $layer ROUTED $rule }
      }
      POINT {
        lassign $rest old x y
        dict set ids $old [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $rest old x y ext
        dict set ids $old [$encoder addPoint $x $y $ext]
      }
      TECH_VIA {
        lassign $rest old via
        dict set ids $old [$encoder addTechVia $via]
      }
      VIA {
        lassign $rest old via
        dict set ids $old [$encoder addVia $via]
      }
      RECT {
        lassign $rest x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      ITERM { $encoder addITerm [lindex $rest 0] }
      BTERM { $encoder addBTerm [lindex $rest 0] }
    }
  }
  $encoder end
  return [llength $records]
}

# A database whose clock nets carry the property clock_first has been
# through the first part. The second part sets ::clock_first_restored, which
# the same session finds when the file is sourced again after the detailed
# route; trunk nets held special carry clock_first_trunk until then.
set clock_first_routed 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net clock_first] ne "NULL"} {
    set clock_first_routed 1
    break
  }
}

# Copies removed from the trunk nets, which become ordinary nets again.
proc clock_first_release_trunk {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net clock_first_trunk]
}

if {[info exists ::clock_first_restored]} {
  set released 0
  foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net clock_first_trunk] eq "NULL"} {
      continue
    }
    clock_first_release_trunk $net
    if {![dict exists $::clock_first_trunk_wires [$net getName]]} {
      error "clock_first: trunk net [$net getName] was held without its wire"
    }
    clock_first_wire_write $net [dict get $::clock_first_trunk_wires [$net getName]]
    incr released
  }
  puts "clock_first: $released trunk nets are ordinary nets again, with their own wires"
} elseif {!$clock_first_routed} {
  set clocks {}
  set signals {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $net
    } else {
      $net setSpecial
      lappend signals $net
    }
  }
  puts "clock_first: [llength $clocks] clock nets routed alone, [llength $signals] signal nets held back"
  # The clock nets take the stock command, which both levels wrap (the top
  # in setup.tcl, the partition in global_route.tcl).
  set route_command [expr {[info commands ::global_route_stock] ne "" ? "::global_route_stock" : "::global_route"}]
  set totals [dict create segment 0 via 0 rect 0]

  # TRUNK
  # Nets that the tree step marked clock_trunk are routed globally first,
  # alone, on CLOCK_TRUNK_LAYERS; the other clock nets are then routed
  # globally on the clock layers, and all of them in detail in one call. The
  # detailed router keeps the design that it read in its first call, so a
  # second call on the same session found the other clock nets still special
  # and stopped on DRT-0218 (run r30).
  set trunks {}
  foreach net $clocks {
    if {[odb::dbBoolProperty_find $net clock_trunk] ne "NULL"} {
      lappend trunks $net
    }
  }
  set trunk_guides {}
  if {[llength $trunks]} {
    foreach net $clocks {
      if {$net ni $trunks} {
        $net setSpecial
      }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
    $route_command {*}$::env(GLOBAL_ROUTE_ARGS) \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_trunk.rpt
    foreach net $clocks {
      if {$net in $trunks} {
        lappend trunk_guides {*}[clock_first_guides $net]
        $net setSpecial
      } else {
        $net clearSpecial
      }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  $route_command {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
  if {[llength $trunks]} {
    foreach net $trunks {
      $net clearSpecial
      $net clearGuides
    }
    clock_first_add_guides $block $trunk_guides
    puts "clock_first: [llength $trunks] trunk nets routed globally on $::env(CLOCK_TRUNK_LAYERS) first"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_0_clock_drc.rpt \
    -droute_end_iter $::env(CLOCK_ROUTE_END_ITERATION) -verbose 1 {*}[clock_first_route_args]

  set unrouted 0
  foreach net $clocks {
    if {[$net getWire] eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
      }
      continue
    }
    dict for {kind count} [clock_first_copy $net] {
      dict incr totals $kind $count
    }
    odb::dbBoolProperty_create $net clock_first 1
    $net setSpecial
  }
  foreach net $signals {
    $net clearSpecial
  }
  # The step's repair legalizes cells again (the partition's), which would
  # leave routed clock wires short of pins that moved: every placed cell on a
  # clock net is held FIRM until the detailed route, with its master and
  # place kept in the property clock_first_firm. (Held untouchable as well,
  # they stopped repair_design: RSZ-3006 on a clock gate's enable.)
  set held 0
  foreach net $clocks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        odb::dbStringProperty_create $inst clock_first_firm \
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        incr held
      }
    }
  }
  puts "clock_first: $held cells on clock nets held FIRM"
  set guides [open $::env(RESULTS_DIR)/5_1_clock_guides.txt w]
  set count 0
  foreach net $clocks {
    foreach line [clock_first_guides $net] {
      puts $guides $line
      incr count
    }
  }
  close $guides
  puts "clock_first: copied [dict get $totals segment] segments, [dict get $totals via] vias and\
    [dict get $totals rect] patches, wrote $count guides; $unrouted clock nets without a wire"
  if {$unrouted} {
    error "clock_first: $unrouted clock nets were not routed"
  }
  rename ::pin_access ::pin_access_stock
  proc ::pin_access {args} {
    puts "clock_first: skipped pin_access $args"
  }
} else {
  set tech [[ord::get_db] getTech]
  set restored 0
  set guided 0
  set trunks_held 0
  set ::clock_first_trunk_wires [dict create]
  foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net clock_first] eq "NULL"} {
      continue
    }
    odb::dbProperty_destroy [odb::dbBoolProperty_find $net clock_first]
    $net clearGuides
    if {[odb::dbBoolProperty_find $net clock_trunk] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbBoolProperty_create $net clock_first_trunk 1
      dict set ::clock_first_trunk_wires [$net getName] [clock_first_wire_records $net]
      incr trunks_held
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    incr restored
  }
  # A held cell that the repair resized no longer matches its clock wires:
  # those nets lose their wires here and are routed again from their guides.
  set released 0
  set rewired {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst clock_first_firm]
    if {$property eq "NULL"} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [$property getValue]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
          dict set rewired [$net getName] $net
        }
      }
    }
    $inst setPlacementStatus PLACED
    odb::dbProperty_destroy $property
    incr released
  }
  dict for {name net} $rewired {
    odb::dbWire_destroy [$net getWire]
    if {[odb::dbBoolProperty_find $net clock_first_trunk] ne "NULL"} {
      clock_first_release_trunk $net
      incr trunks_held -1
      incr restored
    }
  }
  puts "clock_first: $released cells on clock nets placed again;\
    [dict size $rewired] clock nets left to the detailed route for cells that changed"
  set guides [open $::env(RESULTS_DIR)/5_1_clock_guides.txt]
  set rows {}
  while {[gets $guides line] >= 0} {
    lappend rows $line
  }
  close $guides
  set guided [clock_first_add_guides $block $rows]
  # The global router's guide reader stops on a special net with guides
  # (signal 11 in GlobalRouter::mergeSegments), so the held trunk nets,
  # which need none, lose theirs.
  foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net clock_first_trunk] ne "NULL"} {
      incr guided -[llength [$net getGuides]]
      $net clearGuides
    }
  }
  puts "clock_first: $restored clock nets are ordinary nets again, with $guided guides;\
    $trunks_held trunk nets stay special through the detailed route"
  if {!$restored} {
    error "clock_first: no clock net carries the property clock_first"
  }
  set ::clock_first_restored 1
}
