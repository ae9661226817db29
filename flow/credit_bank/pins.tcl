# Every port sits on the north edge, which faces the spine in both rows (the
# north row is mirrored). Requests enter on the west half and responses leave
# on the east half, so the top's bank port registers line up under them.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [expr {$width / 2.0}]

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

# CLOCK AT THE CENTRE
# The top's H-tree ends at the centre of each port edge.
set pitch [expr {2 * 0.048}]
set clock_x [expr {round($centre / $pitch) * $pitch + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# RESET AND SCAN
set middle_lo [expr {$centre - 6.0}]
set middle_hi [expr {$centre + 6.0}]
set_io_pin_constraint -region top:${middle_lo}-${middle_hi} \
  -pin_names [port_names $block {rst_n scan_en scan_in* scan_out*}]

# REQUESTS
set_io_pin_constraint -region top:4.0-${middle_lo} -pin_names [port_names $block req_*]

# RESPONSES
set_io_pin_constraint -region top:${middle_hi}-[expr {$width - 4.0}] -pin_names [port_names $block rsp_*]
