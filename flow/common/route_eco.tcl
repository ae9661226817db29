# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
# Extraction rewrites every wire in its own order, which the router then
# reads as broken wires (12,761 markers in a 20 um square that had none), so
# the routed wires are put back once the SPEF is read.
proc extract_and_report {label} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_eco_$label.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_eco_$label.spef
  foreach {net copy} $copies {
    $copy attach $net
    $net setWireOrdered 0
  }
  puts "eco: slack $label repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
extract_and_report before

# STATE BEFORE REPAIR
proc net_pins {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set pins_before [net_pins $block]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The incremental global route destroys the wires of every net that repair
# marks dirty, which includes the nets of Vt swaps and of moves that repair
# tries and undoes. Copies held apart from the nets restore those wires.
set held [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set held [$net getName] $copy
  }
}

# REPAIR
# Without -allow_congestion the incremental route also rips up the wires of
# untouched nets in overflowing gcells. The top's setup.tcl turns the
# incremental route of its global-route step into a no-op, and the ECO calls
# the router under the name it keeps.
source $::env(FASTROUTE_TCL)
set global_route_command global_route
if {[info commands global_route_stock] ne ""} {
  set global_route_command global_route_stock
}
$global_route_command -start_incremental -allow_congestion

# On a routed database the resizer rebuffers along global routes, and the
# router holds none after read_db (RSZ-0074). have_routes loads the guides
# kept in the database, as the stock detailed-route step does. Unchanged nets
# keep their extracted parasitics, and changed nets are estimated from their
# incremental global routes.
grt::have_routes

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# ROUTE_ECO_REPAIR = hold leaves setup alone: at the top, setup repair stopped
# in the incremental global route with GRT-0228 (run r15). design repairs
# slew and load first: the routed partition broke the slew limit on 318
# pins (run r19), and the top on 758 (run r16).
set repair_kinds {design setup hold}
# The top's tree marks its clock drivers dont_touch, clock gates among
# them, and the resizer then refuses a buffer in front of a gate's enable
# (RSZ-3006, run r22). They are freed for the repair, and any that it
# resized takes its own cell back afterwards.
set held_drivers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_drivers $inst [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
if {[info exists ::env(ROUTE_ECO_REPAIR)]} {
  set repair_kinds $::env(ROUTE_ECO_REPAIR)
}
foreach kind $repair_kinds {
  switch -- $kind {
    design {repair_design_helper}
    setup - hold {repair_timing_helper -$kind}
    default {error "eco: ROUTE_ECO_REPAIR names $kind, expected design, setup or hold"}
  }
}
set drivers_restored 0
foreach {inst master} $held_drivers {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr drivers_restored
  }
  $inst setDoNotTouch 1
}
puts "eco: [expr {[llength $held_drivers] / 2}] dont_touch cells freed for repair, $drivers_restored given their own cell back"
puts "eco: slack after repair, changed nets estimated"
report_worst_slack -max
report_worst_slack -min
report_tns

# LEGALIZATION
# Cells that kept their place and pin shapes (Vt swaps among them) are
# locked, so only new and resized cells move.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set changed_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] location master
    set master_now [$inst getMaster]
    if {$location eq [$inst getLocation] && ($master eq [$master_now getName]
        || [footprint [$db findMaster $master]] eq [footprint $master_now])} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  dict set changed_cells $name $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Nets that gained or lost pins, and every net on a new, moved or resized
# cell, are routed again. Pin swaps and clones change pins without changing
# a cell.
set touched [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name inst} $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
$global_route_command -end_incremental -allow_congestion

set restored 0
dict for {name copy} $held {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name]} {
    if {[$net getWire] eq "NULL"} {
      $copy attach $net
      incr restored
      continue
    }
  } elseif {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbWire_destroy $copy
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: [dict size $changed_cells] cells added, moved or resized, [dict size $touched] nets to route again"
puts "eco: $restored wires restored, $unrouted nets without wires"

# SIGNALS ROUTED AGAIN
# With ROUTE_ECO_REWIRE = signals, every signal net gives up its wire and
# keeps its guides, and the detailed router routes them all again; the
# clock nets keep theirs. With the wires of untouched nets restored, the
# router stopped in its fifth iteration on an unchanged pin without an
# access point (DRT-1231, run r14).
if {[info exists ::env(ROUTE_ECO_REWIRE)] && $::env(ROUTE_ECO_REWIRE) ne ""} {
  if {$::env(ROUTE_ECO_REWIRE) ne "signals"} {
    error "eco: ROUTE_ECO_REWIRE = $::env(ROUTE_ECO_REWIRE), expected signals or nothing"
  }
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: $rewired signal wires removed, to be routed again from their guides"
}

# DETAILED ROUTE
# Layers come from set_routing_layers in FASTROUTE_TCL, since detailed_route
# no longer takes them (DRT-0509). Nets that still have wires are skipped in
# the router's first three iterations.
set route_args {}
if {[info exists ::env(ROUTE_ECO_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}
extract_and_report after
write_db $::env(RESULTS_DIR)/5_2_route.odb
