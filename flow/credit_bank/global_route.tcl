# HOLD CELLS AT GLOBAL ROUTE
# The stock step sets the dont-use list again ahead of its repair, which
# leaves only BUFx2 (about 12 ps at the fast corner) for hold. The HB delay
# cells are freed after it, as after the tree.
if {[info commands ::set_dont_use_stock] eq ""} {
  rename ::set_dont_use ::set_dont_use_stock
  proc ::set_dont_use {args} {
    ::set_dont_use_stock {*}$args
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  }
}
