# The four SRAMs stand along the south edge, away from the ports, as two
# facing pairs with a logic column between the SRAMs of each pair:
#   S0 (MY) | column | S1 (R0)  S2 (MY) | column | S3 (R0)
# Everything that joins the two columns crosses in the band above the SRAMs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054

# SRAMS BY NUMBER
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {u_sram_([0-3])} [$inst getName] -> number]} {
      error "floorplan: SRAM [$inst getName] has no number"
    }
    dict set srams $number $inst
  }
}
if {[dict size $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [dict size $srams]"
}
set master [[dict get $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# COLUMNS
set pin_halo $::env(SRAM_HALO_PIN_SIDE)
set other_halo $::env(SRAM_HALO_OTHER)
set column_width [expr {($core_right - $core_left - 4 * $sram_width - 2 * $other_halo) / 2.0}]
set column_width [expr {floor($column_width / $site_width) * $site_width}]
puts "floorplan: logic columns [format %.2f $column_width] um wide,\
  [format %.2f [expr {$column_width - 2 * $pin_halo}]] um of rows each"

# SRAM PLACEMENT
# The pins lie on the master's west edge, so MY turns them east.
set s1_left [expr {$core_left + $sram_width + $column_width}]
set s2_left [expr {$s1_left + $sram_width + 2 * $other_halo}]
set placements [list \
  0 $core_left MY \
  1 $s1_left R0 \
  2 $s2_left MY \
  3 [expr {$core_right - $sram_width}] R0]
foreach {number left orient} $placements {
  set inst [dict get $srams $number]
  place_macro -macro_name [$inst getName] -location [list $left $core_bottom] -orientation $orient
}

# PIN SIDES AND KEEP-OUTS
foreach {number expected} {0 east 1 west 2 east 3 west} {
  set inst [dict get $srams $number]
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {[tcl::mathfunc::min {*}$pin_x] > $middle ? "east" : "west"}]
  if {$facing ne $expected} {
    error "floorplan: S$number pins face $facing, expected $expected"
  }

  # Hard blockages keep cells off each SRAM, wider on the pin side. An odb
  # halo can't be wider on one side than on the other.
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set west [expr {$facing eq "west" ? $pin_halo : $other_halo}]
  set east [expr {$facing eq "east" ? $pin_halo : $other_halo}]
  create_blockage -region [list [expr {$left - $west}] $bottom $left $top]
  create_blockage -region [list $right $bottom [expr {$right + $east}] $top]
  create_blockage -region [list [expr {$left - $west}] $top [expr {$right + $east}] [expr {$top + $other_halo}]]
}

# TRACKS ACROSS THE BAND
# M2 and M4 are the horizontal layers under M5, and the SRAMs block both, so
# every net between the columns crosses in the band above them.
set band_bottom [expr {$core_bottom + $sram_height + $other_halo}]
set band_height [expr {$core_top - $band_bottom}]
set tracks 0
foreach layer_name {M2 M4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set count 0
  foreach y [$grid getGridY] {
    set y [ord::dbu_to_microns $y]
    if {$y > $band_bottom && $y < $core_top} {
      incr count
    }
  }
  puts "floorplan: $count $layer_name tracks cross the band"
  incr tracks $count
}
puts "floorplan: band [format %.2f $band_height] um tall, $tracks horizontal tracks"

# LOGIC COLUMNS
# A gate that joins SRAMs of both pairs and is placed low in a column gets nets
# straight over the SRAMs, where M2 to M4 have no tracks. A blockage over the
# lower part of each column keeps logic near the band, and COLUMN_OPEN_HEIGHT
# leaves the top of the column open so that the band is not the only room.
if {[info exists ::env(COLUMN_DENSITY)] && $::env(COLUMN_DENSITY) ne ""} {
  set column_top [expr {$band_bottom - $::env(COLUMN_OPEN_HEIGHT)}]
  set first_left [expr {$core_left + $sram_width + $pin_halo}]
  set second_left [expr {$s2_left + $sram_width + $pin_halo}]
  foreach left [list $first_left $second_left] {
    set right [expr {$left + $column_width - 2 * $pin_halo}]
    if {$::env(COLUMN_DENSITY) eq "soft"} {
      create_blockage -region [list $left $core_bottom $right $column_top] -soft
    } else {
      create_blockage -region [list $left $core_bottom $right $column_top] -max_density $::env(COLUMN_DENSITY)
    }
    puts [format "floorplan: column blockage %.2f to %.2f um, up to %.2f um, density %s" \
      $left $right $column_top $::env(COLUMN_DENSITY)]
  }
}
