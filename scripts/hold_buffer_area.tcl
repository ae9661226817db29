set limit 10.0
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc load_block {path} {
  if {![file readable $path]} {
    fail "database $path is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "database $path holds no block"
    return ""
  }
  return [$chip getBlock]
}

# Standard cells only: macros and cells without a signal pin (taps, fill,
# decap) are left out of the area.
proc standard_cell {master} {
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# HOLD CELLS BY LEVEL
# repair_timing -hold names every cell it inserts holdN. Later sizing keeps
# the name, so a hold buffer that was upsized still counts.
set shares {}
set levels {}
foreach variable {PARTITION_DATABASE TOP_DATABASE} {
  set block [load_block $::env($variable)]
  if {$block eq ""} {
    continue
  }
  set name [$block getName]
  if {$name in $levels} {
    fail "both databases hold $name"
    continue
  }
  lappend levels $name
  set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set hold_area 0.0
  set hold_masters {}
  set tree_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }
    if {[string match clkbuf_* [$inst getName]]} {
      incr tree_buffers
    }
  }

  # A database from before the clock tree has had no hold repair, so a zero
  # there would be no result.
  if {!$tree_buffers} {
    fail "$name has no clock tree in $::env($variable), so hold repair has not run on it"
    continue
  }
  if {$cell_area == 0} {
    fail "$name has no standard cells"
    continue
  }
  set count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
  set share [expr {100.0 * $hold_area / $cell_area}]
  dict set shares $name $share
  set kinds [join [lmap {master number} $hold_masters {format "%d %s" $number $master}] ", "]
  puts [format "%s: %d hold cells, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
    $name $count $hold_area $cell_area $share]
  puts "  hold cells: [expr {$kinds eq "" ? "none" : $kinds}]"
  if {$share >= $limit} {
    fail [format "%s hold cells take %.2f%% of standard-cell area, limit under %.0f%%" $name $share $limit]
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "HOLD BUFFER AREA FAIL: $failure"
  }
  exit 1
}
set figures [join [lmap {name value} $shares {format "%s %.2f%%" $name $value}] ", "]
puts "HOLD BUFFER AREA PASS: $figures (limit under [format %.0f $limit]%)"
