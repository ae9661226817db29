set limit 32.0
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

# CELL CLASSES
# Taps, fill and decap carry no signal pin and are left out, as are macros.
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  switch -glob -- [$master getType] {
    CORE_WELLTAP - ENDCAP* {return tap}
    CORE_SPACER {return [expr {[string match DECAP* $name] ? "decap" : "fill"}]}
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return standard
    }
  }
  return [expr {[string match DECAP* $name] ? "decap" : "physical"}]
}

proc count_cells {block} {
  set counts [dict create standard 0 slvt 0 tap 0 fill 0 decap 0 physical 0 macro 0]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr counts $class
    if {$class eq "macro"} {
      dict incr macros [$master getName]
    } elseif {$class eq "standard" && [string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  dict set counts macros $macros
  return $counts
}

proc share {slvt cells} {
  expr {$cells ? 100.0 * $slvt / $cells : 0.0}
}

proc describe {name counts} {
  set standard [dict get $counts standard]
  set slvt [dict get $counts slvt]
  set macros [join [lmap {master count} [dict get $counts macros] {format "%d %s" $count $master}] ", "]
  puts [format "%s: %d of %d standard cells are SLVT (%.1f%%)" $name $slvt $standard [share $slvt $standard]]
  puts [format "  left out: %d taps, %d fill, %d decap, %d other physical-only, macros: %s" \
    [dict get $counts tap] [dict get $counts fill] [dict get $counts decap] [dict get $counts physical] \
    [expr {$macros eq "" ? "none" : $macros}]]
}

# LEVELS
set partition [load_block $::env(PARTITION_DATABASE)]
set top [load_block $::env(TOP_DATABASE)]
set shares {}
if {$partition ne "" && $top ne ""} {
  set partition_name [$partition getName]
  set partition_counts [count_cells $partition]
  set top_counts [count_cells $top]
  describe $partition_name $partition_counts
  describe [$top getName] $top_counts

  set instances [expr {[dict exists $top_counts macros $partition_name] ? [dict get $top_counts macros $partition_name] : 0}]
  if {!$instances} {
    fail "[$top getName] holds no instance of $partition_name"
  }
  foreach {name counts} [list $partition_name $partition_counts [$top getName] $top_counts] {
    if {![dict get $counts standard]} {
      fail "$name has no standard cells"
    }
    dict set shares $name [share [dict get $counts slvt] [dict get $counts standard]]
  }

  # OVERALL
  set cells [expr {[dict get $top_counts standard] + $instances * [dict get $partition_counts standard]}]
  set slvt [expr {[dict get $top_counts slvt] + $instances * [dict get $partition_counts slvt]}]
  dict set shares overall [share $slvt $cells]
  puts [format "overall, top and %d x %s: %d of %d standard cells are SLVT (%.1f%%)" \
    $instances $partition_name $slvt $cells [share $slvt $cells]]

  dict for {name value} $shares {
    if {$value > $limit} {
      fail [format "%s has %.1f%% SLVT cells, limit %.0f%%" $name $value $limit]
    }
  }
}

# VERDICT
set figures [join [lmap {name value} $shares {format "%s %.1f%%" $name $value}] ", "]
if {[llength $failures]} {
  foreach failure $failures {
    puts "SLVT SHARE FAIL: $failure"
  }
  exit 1
}
puts "SLVT SHARE PASS: $figures (limit [format %.0f $limit]%)"
