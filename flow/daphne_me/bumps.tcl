# Prints the bump model as sign-off power sources: each 16 um pad on M9 is
# fed at nine points on the three straps under it (flow/daphne_me/pdn.tcl).
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set half_pad 8.0
foreach {net first} {VDD 25.0 VSS 50.0} {
  set points {}
  for {set x $first} {$x + $half_pad <= $die_right} {set x [expr {$x + 50.0}]} {
    for {set y $first} {$y + $half_pad <= $die_top} {set y [expr {$y + 50.0}]} {
      foreach dx {-5.6 0.0 5.6} {
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.2f, %.2f]} [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
