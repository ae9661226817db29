# HOLD CELLS AT GLOBAL ROUTE
# The stock step sets the dont-use list again ahead of its repair, which
# leaves only BUFx2 (about 12 ps at the fast corner) for hold. The HB delay
# cells are freed after it, as after the tree.
if {[info commands ::set_dont_use_stock] eq ""} {
  rename ::set_dont_use ::set_dont_use_stock
  proc ::set_dont_use {args} {
    ::set_dont_use_stock {*}$args
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    # The registers keep their size here, so that the clock wires routed
    # to them before the signals still meet their pins (clock_first.tcl).
    ::set_dont_use_stock [get_lib_cells */SDF*]
  }
}

# CLOCK ROUTED FIRST
# Routed among the signals, the tree's upper nets took 2 to 2.5 times their
# placed length (r11), and the gated branches came up to 170 ps after the
# others: the registers of run r18's routed partition see the clock 258 to
# 426 ps after the port at the slow corner. Routed alone and extracted
# before any signal was routed, the same tree put them within 227 to 265 ps
# (run r19).
# The clock's wires then stand as obstructions in the incremental reroutes
# of the step's repair, whose ends stopped on overflow (GRT-0116, run r19)
# that the first route accepts (-allow_congestion): they accept it too, and
# what remains is left to the detailed route as before.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::global_route_stock {*}$args]]
  }
}
source [file join [file dirname [info script]] .. common clock_first.tcl]
