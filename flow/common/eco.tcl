# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_report.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Both corners read the one extraction of the routed layout (eco_timing.tcl),
# as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
eco_report before

remove_fillers

# STATE BEFORE REPAIR
# A cell's size and pin shapes, which a Vt swap keeps.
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
# marks dirty, Vt swaps and undone moves among them. Copies held apart from
# the nets put back the wires of nets whose pins neither changed nor moved.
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
# The top's setup.tcl turns the incremental route of its global-route step
# into a no-op and keeps the router under another name.
source $::env(FASTROUTE_TCL)
set global_route_command global_route
if {[info commands global_route_stock] ne ""} {
  set global_route_command global_route_stock
}
$global_route_command -start_incremental -allow_congestion

# have_routes loads the guides kept in the database into the router. Nets
# that repair changes are estimated by placement, and the others keep their
# extracted parasitics. Estimated from global routes, rebuffering stopped on
# a net whose route reached one of its two pins (RSZ-0074, run r32), and
# with no source set, the changed nets got wire-load models (EST-0027, r21).
if {![grt::have_routes]} {
  error "eco: the database holds no global route guides"
}
est::set_parasitics_src placement

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# CLOCK LEAVES
# With CLOCK_LEAF_REACH (um) set, leaf buffers of the tree that stand further
# than that outside the box of their registers go among them
# (clock_leaves.tcl); as moved cells they are legalized and their nets
# routed again below.
if {[info exists ::env(CLOCK_LEAF_REACH)] && $::env(CLOCK_LEAF_REACH) ne ""} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  set leaves [clock_leaves_to_sinks $block $::env(CLOCK_LEAF_REACH)]
  puts "eco: [llength $leaves] clock leaf buffers put among their registers: [join $leaves {, }]"
}

# The top's tree marks its clock drivers dont_touch, clock gates among them,
# and the resizer then refuses a buffer in front of a gate's enable (RSZ-3006,
# run r22). They are freed for the repair, and any that it resized takes its
# own cell back afterwards.
set held_drivers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_drivers $inst [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}

# ECO_SETUP_SEQUENCE limits the moves of the setup repair. With vt_swap
# alone it changes no footprint and no net, so nothing is routed again for
# setup: with every move the partition's ECO changed 101 cells and 252 nets,
# and the router still left 406 markers after 12 iterations (run r32).
if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
  set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_SEQUENCE)
}
set repair_kinds {design setup hold}
if {[info exists ::env(ECO_REPAIR)]} {
  set repair_kinds $::env(ECO_REPAIR)
}
foreach kind $repair_kinds {
  switch -- $kind {
    design {repair_design_helper}
    setup - hold {repair_timing_helper -$kind}
    default {error "eco: ECO_REPAIR names $kind, expected design, setup or hold"}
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
puts "eco: [expr {[llength $held_drivers] / 2}] dont_touch cells freed for repair,\
  $drivers_restored given their own cell back"
eco_report repaired

# FROZEN AREA
# ECO_FROZEN_AREA (x0 y0 x1 y1, um) is a patch too crowded to route again:
# the partition's router left its markers there at S2's pin edge, and the
# ECO's new and resized cells made over 90% of the ECO's own there (run r33).
# Footprint changes in it are undone and new cells in it removed, so that
# only Vt swaps stay and no net of its cells is routed again for repair.
if {[info exists ::env(ECO_FROZEN_AREA)] && $::env(ECO_FROZEN_AREA) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(ECO_FROZEN_AREA) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set reverted 0
  set removed {}
  set kept {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        lappend removed $name
      } else {
        lappend kept $name
      }
      continue
    }
    set master [$db findMaster [lindex [dict get $cells_before $name] 1]]
    if {[footprint $master] ne [footprint [$inst getMaster]]} {
      $inst swapMaster $master
      incr reverted
    }
  }
  # remove_buffers with no argument, or none that it finds, takes out every
  # buffer, the clock tree's too.
  foreach name $removed {
    if {[llength [get_cells -quiet $name]] != 1} {
      error "eco: buffer $name is not found by name"
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "eco: frozen area $::env(ECO_FROZEN_AREA) um: $reverted cells given their own size back,\
    [llength $removed] new buffers removed, [llength $kept] other new cells kept ($kept)"
  eco_report frozen
}

# LEGALIZATION
# Cells that kept their place and pin shapes (Vt swaps among them) are
# locked, so that only new and resized cells move.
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
# cell. Pin swaps and clones change pins without changing a cell.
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

# The nets of the markers that the flow's route left are routed again too.
set marker_nets 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file readable $report]} {
  set stream [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $name]} {
      dict set touched $name 1
      incr marker_nets
    }
  }
  close $stream
}
puts "eco: $marker_nets nets of the flow's router markers routed again"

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
puts "eco: [dict size $changed_cells] cells added, moved or resized,\
  [dict size $touched] nets to route again"
puts "eco: $restored wires restored, $unrouted nets without wires"

# DETAILED ROUTE
# Layers come from set_routing_layers in FASTROUTE_TCL (DRT-0509 otherwise).
# An unchanged pin can lack an access point once the router rips up its net
# (DRT-1231, run r14), and the router can end with markers among wires that
# it did not lay itself. In either case the nets named lose their wires and
# the route starts again, up to ECO_ROUTE_ATTEMPTS times. A marker of the
# same type, sources, box and layer as one that the flow's route left is
# not the ECO's: it is counted and reported, and it stays as the flow left
# it (the partition's M4 short at S2's pin edge, run r39, came back in every
# attempt). Any other marker fails the ECO.
set flow_markers {}
if {[file readable $report]} {
  set flow_markers [eco_marker_keys $report]
}
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set route_args [list -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}

proc unroute {net reason} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] loses its wire ($reason)"
}

set attempts 0
while {1} {
  incr attempts
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempts >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "eco: detailed route failed on attempt $attempts: $message"
    }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is on no net"
      }
      unroute [$iterm getNet] "DRT-1231 at $pin"
    }
    continue
  }
  set new_markers {}
  set flow_left 0
  foreach key [eco_marker_keys $drc_report] {
    if {$key in $flow_markers} {
      incr flow_left
    } else {
      lappend new_markers $key
    }
  }
  set markers [llength $new_markers]
  puts "eco: attempt $attempts of the detailed route ended with [eco_markers $drc_report] markers in\
    its report: $markers new, $flow_left as the flow's route left them"
  if {!$markers || $attempts >= $::env(ECO_ROUTE_ATTEMPTS)} {
    break
  }
  set names [lsort -unique [regexp -all -inline {net:\S+} [join [lmap key $new_markers {lindex $key 1}]]]]
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      unroute $net "router marker"
    }
  }
}

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}
if {$markers} {
  write_db $::env(RESULTS_DIR)/5_route_eco_markers.odb
  error "eco: $markers new router markers left after $attempts attempts (database in 5_route_eco_markers.odb)"
}
if {$flow_left} {
  puts "eco: $flow_left router markers left as the flow's route left them, of its\
    [join [lmap key $flow_markers {concat [lindex $key 0] [lindex $key 1] [lindex $key 2]}] {; }]"
}

# ANTENNAS, FILL AND SUPPLIES
# The kit has no antenna rules and the platform no diode cell, so the check
# is only reported.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
