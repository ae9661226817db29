# Each interface leaves the die on the edge of its neighbour: the book engine
# west, the sequencer north, the publisher east, and the AHB-Lite bus, scan,
# clocks and resets south.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre_x [expr {$width / 2.0}]
set centre_y [expr {$height / 2.0}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# CLOCKS AND RESETS
# clk enters in the centre channel, straight under the root buffer at the
# centre of the spine, on an M7 track (0.016 um + 0.064 um steps). The pin is
# as wide as the wire that the router draws to it, M7's minimum of 0.032 um:
# the design rule manual allows no M7 width that is an even multiple of the
# minimum (M7.W.3).
set pitch [expr {2 * 0.064}]
set clock_x [expr {round($centre_x / $pitch) * $pitch + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -pin_size {0.032 0.5} -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$centre_x - 20}]-[expr {$centre_x + 20}] \
  -pin_names [port_names $block {hclk rst_n hresetn scan_en scan_mode}]

# AHB-LITE
# cfg_ahb sits at the south end of the centre channel.
set_io_pin_constraint -region bottom:[expr {$centre_x - 60}]-[expr {$centre_x + 60}] \
  -pin_names [port_names $block ahb_*]

# SCAN
set_io_pin_constraint -region bottom:5-[expr {$width - 5}] \
  -pin_names [port_names $block {scan_in* scan_out*}]

# ORDER LINK
# Over the centre of the north edge, reaching the spine on M7.
set_io_pin_constraint -region top:[expr {$centre_x - 60}]-[expr {$centre_x + 60}] \
  -pin_names [port_names $block ord_*]

# BOOK ENGINE
set_io_pin_constraint -region left:[expr {$centre_y - 70}]-[expr {$centre_y + 70}] \
  -pin_names [port_names $block bk_*]

# FILL LINK
set_io_pin_constraint -region right:[expr {$centre_y - 50}]-[expr {$centre_y + 50}] \
  -pin_names [port_names $block fill_*]
