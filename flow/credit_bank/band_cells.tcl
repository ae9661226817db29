set block [ord::get_db_block]

# COLUMNS AND BAND
# M2 to M4 are blocked over the SRAMs, so a net between the two logic
# columns can only cross in the band above them. Global placement still puts
# some gates that join both SRAM pairs (the last stage of the read mux) low in
# one column, and the router then sends their nets straight over the SRAMs.
# Such gates are moved up into the band before legalization.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {u_sram_([0-3])} [$inst getName] -> number
    dict set srams $number $inst
  }
}
set s1 [[dict get $srams 1] getBBox]
set s2 [[dict get $srams 2] getBBox]
set ::band_middle [expr {([$s1 xMax] + [$s2 xMin]) / 2}]
set ::band_bottom [expr {[$s1 yMax] + round($::env(SRAM_HALO_OTHER) * [$block getDbUnitsPerMicron])}]
set ::band_pairs {}
foreach number {0 1 2 3} {
  dict set ::band_pairs [dict get $srams $number] [expr {$number < 2 ? 0 : 1}]
}

# Each pair's logic column, between the pin sides of its two SRAMs.
set columns [list \
  [list [[[dict get $srams 0] getBBox] xMax] [[[dict get $srams 1] getBBox] xMin]] \
  [list [[[dict get $srams 2] getBBox] xMax] [[[dict get $srams 3] getBBox] xMin]]]
set pin_halo [expr {round($::env(SRAM_HALO_PIN_SIDE) * [$block getDbUnitsPerMicron])}]

proc side {inst} {
  if {[dict exists $::band_pairs $inst]} {
    return [dict get $::band_pairs $inst]
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] / 2 >= $::band_bottom} {
    return band
  }
  return [expr {$x < $::band_middle ? 0 : 1}]
}

# Sides of the other pins of a net. Timing-driven placement has already
# buffered some nets, and such a buffer placed in the band hid a crossing
# between an ECC gate in one column and a read-mux gate in the other, so a
# buffer or inverter is looked through to the pins beyond it.
proc far_sides {inst net} {
  set sides {}
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {$other_inst eq $inst} {
      continue
    }
    set master [[$other_inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      lappend sides [side $other_inst]
      continue
    }
    foreach pin [$other_inst getITerms] {
      set beyond [$pin getNet]
      if {$beyond eq "NULL" || $beyond eq $net || [$beyond getSigType] ne "SIGNAL"} {
        continue
      }
      foreach far [$beyond getITerms] {
        if {[$far getInst] ne $other_inst} {
          lappend sides [side [$far getInst]]
        }
      }
    }
  }
  return $sides
}

# Moved gates are spread over the band's first 48 rows. With 8 rows they
# stood at 91 to 101% density above the column tops, where detailed routing
# then stalled, and with 24 the last markers stayed at the top of column 2.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::band_rows 48

# Gates pulled in from over an SRAM are spread over the 8 um of the column
# next to it. Clamped to the edge itself, they stood at 87 to 96% density
# beside the SRAM's clock and enable pins.
set spread_sites [expr {round(8.0 * [$block getDbUnitsPerMicron]) / $::site_width}]

# Across the band, moved and raised gates are spread over 24 um centred on
# their column's inner edge, half over the column and half over the SRAM
# beside it, which the band leaves open. At their own x, 307 of the 410 gates
# stood in the 8 um above column 0's top corner at up to 121% density, and
# detailed routing stalled there (runs r35, r38). The stride shares no factor
# with the span's 444 sites, so that every site is used.
set ::band_sites [expr {round(24.0 * [$block getDbUnitsPerMicron]) / $::site_width}]
set ::inner_edges [list [expr {[lindex $columns 0 1] - $pin_halo}] [expr {[lindex $columns 1 0] + $pin_halo}]]

proc to_band {inst side count} {
  set offset [expr {($count * 97 % $::band_sites - $::band_sites / 2) * $::site_width}]
  set x [expr {[lindex $::inner_edges $side] + $offset - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [expr {$::band_bottom + ($count % $::band_rows) * $::row_height}]
}

# GATES THAT JOIN BOTH COLUMNS
# A gate on the pins of one pair is kept above that pair's column, so that its
# SRAM nets run straight up the column. Where such a gate also takes a net
# from the other column (the last stage of the read mux), it is raised into
# the band, since its net otherwise runs up one column and down the other.
set moved 0
set aligned 0
set raised 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $::band_pairs [$other getInst]]} {
        dict set pairs [dict get $::band_pairs [$other getInst]] 1
      }
    }
  }
  if {[dict size $pairs] == 1} {
    lassign [lindex $columns [lindex [dict keys $pairs] 0]] left right
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set low [expr {$left + $pin_halo}]
    set high [expr {$right - $pin_halo - $width}]
    set clamped [expr {max($low, min($x, $high))}]
    if {$clamped != $x} {
      set offset [expr {($aligned * 37 % $spread_sites) * $::site_width}]
      set clamped [expr {$clamped == $low ? $low + $offset : $high - $offset}]
      $inst setLocation $clamped $y
      incr aligned
    }
    set own [lindex [dict keys $pairs] 0]
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other_side [far_sides $inst $net] {
        if {$other_side ne "band" && $other_side != $own} {
          set joined 1
        }
      }
    }
    if {$joined} {
      to_band $inst $own [expr {$moved + $raised}]
      incr raised
    }
    continue
  }
  set own [side $inst]
  if {$own eq "band"} {
    continue
  }
  set crosses 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other_side [far_sides $inst $net] {
      if {$other_side ne "band" && $other_side != $own} {
        set crosses 1
        break
      }
    }
    if {$crosses} {
      break
    }
  }
  if {$crosses} {
    to_band $inst $own [expr {$moved + $raised}]
    incr moved
  }
}
puts "band: $moved gates that join both SRAM pairs moved into the band,\
  $aligned gates on one pair's pins moved over its column, $raised of them raised into the band"

# SRAM INPUTS SHARED BY BOTH PAIRS
# Write data and address reach all four SRAMs, and their Steiner trees run
# straight across the SRAMs at the pin height. Each such net gets a buffer
# in the band above each column, which then drives its own pair. Repair at
# global route removed these buffers and drove all four SRAMs from one
# (96 fF, 1,087 ps of slew), so the flow skips buffer removal.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [list {} {}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::band_pairs $inst] && [$iterm isInputSignal]} {
      set pair [dict get $::band_pairs $inst]
      lset loads $pair [concat [lindex $loads $pair] [list $iterm]]
    }
  }
  if {[llength [lindex $loads 0]] == 0 || [llength [lindex $loads 1]] == 0} {
    continue
  }
  foreach pair {0 1} {
    lassign [lindex $columns $pair] left right
    set span [expr {$right - $left - 2 * $pin_halo - [$buffer_master getWidth]}]
    set x [expr {$left + $pin_halo + ($split * 997) % $span}]
    set name [$net getName]
    set buffer [odb::dbInst_create $block $buffer_master band_buffer_${split}_$pair]
    set pair_net [odb::dbNet_create $block band_split_${split}_$pair]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pair_net
    foreach iterm [lindex $loads $pair] {
      $iterm disconnect
      $iterm connect $pair_net
    }
    $buffer setLocation $x $::band_bottom
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "band: $split shared SRAM input nets split by pair"

source [file join [file dirname [file dirname [file normalize [info script]]]] common connect_supplies.tcl]
