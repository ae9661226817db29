source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CLASS_DATABASE)
set stem [file rootname $database]
set sdc $stem.sdc
if {[info exists ::env(CLASS_SDC)] && $::env(CLASS_SDC) ne ""} {
  set sdc $::env(CLASS_SDC)
}
load_design $database $sdc
set block [ord::get_db_block]
if {[string index $stem 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A global-route database gets its clock nets back from the clock-first
# route, as the clock report does, and the router's guides then cover every
# net. A routed database reads its extraction.
set parasitics placement
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net clock_first] ne "NULL"} {
    source [file join [file dirname [file dirname [file normalize [info script]]]] common clock_first.tcl]
    break
  }
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(CLASS_SPEF)
  set parasitics $::env(CLASS_SPEF)
} elseif {[string index $stem 0] == 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
}
set slow [sta::find_scene slow]

# CLASSES
# First match wins. A pin is named by its instance path; ports have no dot.
proc in_unit {name unit} {
  return [string match "$unit*" $name]
}

proc pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc context_of {name} {
  if {[regexp {^g_context\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  return ""
}

proc endpoint_class {start end} {
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_cell ""
  if {$end_inst ne ""} {
    set end_cell [get_name [[$end instance] cell]]
  }
  if {[string match ICG* $end_cell]} {
    return "clock-gate enable"
  }
  if {[in_unit $end_inst u_book_port.u_request_skid] || [string match bk_req_* $end_name]} {
    return "book request skid"
  }
  if {[in_unit $end_inst u_book_port] || [string match bk_* $end_name]} {
    return "book port, other"
  }
  if {[regexp {^u_bank_[0-7]$} $end_inst]} {
    if {[in_unit $start_inst u_screen_xbar]} {
      return "crossbar to bank ports"
    }
    return "other to bank ports"
  }
  if {[regexp {^u_bank_[0-7]$} $start_inst]} {
    return "bank ports to top"
  }
  if {[in_unit $end_inst u_screen_xbar]} {
    return "crossbar registers"
  }
  if {[in_unit $end_inst u_fill_port] || [string match fill_* $end_name]} {
    return "fill link"
  }
  if {[in_unit $end_inst u_order_intake] || [string match ord_* $end_name]} {
    return "order link"
  }
  set end_context [context_of $end_inst]
  if {$end_context ne ""} {
    if {[context_of $start_inst] eq $end_context} {
      return "context internals"
    }
    return "into contexts"
  }
  if {[in_unit $end_inst u_cfg_]} {
    return "configuration"
  }
  if {$end_inst eq ""} {
    return "other output ports"
  }
  return "other ([lindex [split $end_inst .] 0])"
}

# FAILING ENDPOINTS
set paths [find_timing_paths -path_delay max -scenes $slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set classes {}
set worst_paths {}
set listing [open $::env(REPORTS_DIR)/${stem}_setup_endpoints.txt w]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [expr {[get_property $path slack] * 1.0}]
  set class [endpoint_class $start $end]
  puts $listing [format "%9.1f  %-24s %s -> %s" $slack [string map {" " _} $class] \
    [get_full_name $start] [get_full_name $end]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0.0]
    dict set worst_paths $class $end
  }
  lassign [dict get $classes $class] count worst total
  dict set classes $class [list [incr count] $worst [expr {$total + $slack}]]
}
close $listing

# WIRE OF A NET
# Wire capacitance and pin span of a net, and the span's centre. Over the
# span the wire would hold about 0.17 fF/um (setRC.tcl), so a much larger
# capacitance means that the route went round.
set wire_per_um 0.17
proc net_wire {net} {
  sta::redirect_string_begin
  report_net -digits 2 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: *(?:[0-9.]+-)?([0-9.]+)} $text -> cap]} {
    error "setup_classes: no wire capacitance for [get_full_name $net]"
  }
  set xs {}
  set ys {}
  set db_net [sta::sta_to_db_net $net]
  foreach term [$db_net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  foreach term [$db_net getBTerms] {
    set box [$term getBBox]
    lappend xs [ord::dbu_to_microns [$box xCenter]]
    lappend ys [ord::dbu_to_microns [$box yCenter]]
  }
  if {[llength $xs] < 2} {
    return [list $cap 0 0 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  return [list $cap [expr {$right - $left + $top - $bottom}] \
    [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# Signal nets driven along the data path.
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

proc longest_net {end} {
  set slow [sta::find_scene slow]
  set path [lindex [find_timing_paths -path_delay max -scenes $slow -to $end] 0]
  set best ""
  set best_wire {-1 0 0 0}
  foreach net [path_nets $path] {
    set wire [net_wire $net]
    if {[lindex $wire 0] > [lindex $best_wire 0]} {
      set best $net
      set best_wire $wire
    }
  }
  if {$best eq ""} {
    return [list - 0 0]
  }
  return [list [get_full_name $best] [lindex $best_wire 0] [lindex $best_wire 1]]
}

# NETS GONE ROUND
# Every net on a failing path, once, with the wire that its capacitance
# stands for beyond its span. Nets with more than 50 um beyond are counted
# by the x of their span's centre, and as inside or outside the spine.
set path_net_names {}
foreach path $paths {
  foreach net [path_nets $path] {
    dict set path_net_names [get_full_name $net] $net
  }
}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set spine [list [ord::dbu_to_microns $south_top] [ord::dbu_to_microns $north_bottom]]
set round 0
set round_in_spine 0
set round_by_x {}
dict for {name net} $path_net_names {
  lassign [net_wire $net] cap span x y
  if {$cap / $wire_per_um - $span > 50} {
    incr round
    if {$y > [lindex $spine 0] && $y < [lindex $spine 1]} {
      incr round_in_spine
    }
    dict incr round_by_x [expr {int($x / 50) * 50}]
  }
}

# TABLE
set report [open $::env(REPORTS_DIR)/${stem}_setup_classes.txt w]
set lines [list "setup classes at $stem, slow corner, parasitics from $parasitics" \
  [format "%-26s %9s %11s %11s  %s" class endpoints "worst (ps)" "TNS (ns)" \
    "longest net of the worst path: wire fF, pin span um"]]
set all 0
set sum 0.0
foreach class [lsort -command {apply {{a b} {
    upvar 1 classes classes
    expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
  }}} [dict keys $classes]] {
  lassign [dict get $classes $class] count worst total
  lassign [longest_net [dict get $worst_paths $class]] net cap span
  lappend lines [format "%-26s %9d %11.1f %11.2f  %.1f fF, %.0f um (%s)" $class $count $worst \
    [expr {$total / 1000.0}] $cap $span $net]
  incr all $count
  set sum [expr {$sum + $total}]
}
lappend lines [format "%-26s %9d %11.1f %11.2f" all $all \
  [sta::worst_slack -max -scene $slow] [expr {$sum / 1000.0}]]
lappend lines "nets on failing paths: [dict size $path_net_names], with more than 50 um of wire\
  beyond their span: $round ($round_in_spine in the spine, y = [join $spine { to }] um)"
set by_x {}
foreach x [lsort -integer [dict keys $round_by_x]] {
  lappend by_x "[format %d $x]-[expr {$x + 50}] um: [dict get $round_by_x $x]"
}
lappend lines "  by the x of their centre: [join $by_x {, }]"
foreach line $lines {
  puts $line
  puts $report $line
}

# WORST PATH OF EACH CLASS
# Path ends are freed by the next search, so each class keeps its endpoint.
dict for {class end} $worst_paths {
  puts $report "\n$class:"
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $slow -to $end \
    -fields {capacitance slew fanout} -digits 1 -format full_clock_expanded
  puts $report [sta::redirect_string_end]
}
close $report
