# GLOBAL ROUTE LAYER RESERVE
# Run r18's detailed route left 700 markers after 12 iterations, 553 of them
# in 40 x 40 um at the centre of the spine (x = 260 to 300 um, y = 120 to
# 160 um), 390 of the 700 on M2 and 160 on M3, while its global route read
# 22% of M2 and 20% of M3 in use over the die and left no overflow there.
# The cells there are the contexts' record_quantity registers and the
# OA222 and OA22 gates that select among the twelve contexts: pin access
# takes most of M2 and M3, which the global router counted as free up to
# 80% and 85%. It now keeps half of M2 and 30% of M3, for this step only,
# so that placement's routability estimate is as before.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30

# CLOCK ROUTED FIRST
source [file join [file dirname [info script]] .. common clock_first.tcl]
