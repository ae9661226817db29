# Worst setup and hold over both corners, and the pins over the slew and
# capacitance limits, from whatever parasitics are loaded.
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
  set file $::env(REPORTS_DIR)/eco_electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 2 > $file
  set counts [dict create slew 0 capacitance 0]
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
      set section $kind
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$section eq ""} {
        error "eco: violator before a section heading in $file"
      }
      dict incr counts $section
    }
  }
  close $stream
  puts "eco: $label: [dict get $counts slew] pins over the slew limit,\
    [dict get $counts capacitance] over capacitance ($file)"
  return $counts
}

# Markers in a detailed router's report.
proc eco_markers {file} {
  if {![file readable $file]} {
    error "eco: router report $file is missing"
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# The markers of a router report as keys of type, sources, box and layer,
# one for each distinct marker (the router can list one twice).
proc eco_marker_keys {file} {
  if {![file readable $file]} {
    error "eco: router report $file is missing"
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set keys {}
  set count 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^violation type: (.*)$} $line - type]} {
      continue
    }
    incr count
    set sources [lindex $lines [expr {$index + 1}]]
    set box [lindex $lines [expr {$index + 2}]]
    if {![regexp {^\s*srcs: (.*)$} $sources - names] || ![regexp {^\s*bbox = (.*)$} $box - where]} {
      error "eco: marker $count of $file has no sources or box"
    }
    dict set keys [list $type [lsort $names] $where] 1
  }
  return [dict keys $keys]
}
