# Eight partitions in two rows of four, banks 0 to 3 in the south row and 4 to
# 7 in the north row, west to east. The north row is mirrored about x so that
# both rows turn their port edge to the spine of top logic between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set margin $::env(PARTITION_MARGIN)
set channel $::env(PARTITION_CHANNEL)

set partition [[$block findInst u_bank_0] getMaster]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]

# PARTITIONS
# Left edges snap to 0.432 um, a whole number of both M5 tracks and sites, so
# that the partitions' M5 pins stay on the top's tracks.
set snap 0.432
foreach {row orient bottom} [list \
    south R0 [expr {$die_bottom + $margin}] \
    north MX [expr {$die_top - $margin - $height}]] {
  for {set column 0} {$column < 4} {incr column} {
    set number [expr {$row eq "south" ? $column : $column + 4}]
    set left [expr {$die_left + $margin + $column * ($width + $channel)}]
    set left [expr {round($left / $snap) * $snap}]
    place_macro -macro_name u_bank_$number -location [list $left $bottom] -orientation $orient -exact
  }
}
set spine [expr {$die_top - $die_bottom - 2 * ($margin + $height)}]
puts "floorplan: partitions $width by $height um, spine [format %.2f $spine] um"

# HALOS
# Rows stop MACRO_ROWS_HALO_X and _Y short of a partition, and the row cutter
# reads these instance halos. The grid's M5 straps stop at PARTITION_HALO
# (pdn.tcl), so a row edge closer to it than a via leaves its rail unjoined.
# The stock macro step sources this file in its own scope, where halo_x and
# halo_y are its variables.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
for {set number 0} {$number < 8} {incr number} {
  [$block findInst u_bank_$number] setHalo $row_halo_x $row_halo_y $row_halo_x $row_halo_y 0
}
