# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# STANDARD CELL GRID
# M5 straps feed the top's own cells and stop at the partitions, whose own
# M5 straps are their supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# BUMP STRAPS
# Until integration gives the bump map, 16 um pads stand on M9 with VDD and VSS
# each on a 50 um grid, VSS offset by 25 um in both directions. Three 1.6 um
# straps run under each row and column of pads, on M8 and M9.
set strap 1.6
set bump_pitch 50.0
foreach {net first} {VDD 25.0 VSS 50.0} {
  foreach shift {-5.6 0.0 5.6} {
    set x [expr {$first + $shift - $strap / 2 - $core_left}]
    set y [expr {$first + $shift - $strap / 2 - $core_bottom}]
    add_pdn_stripe -grid top -layer M9 -width $strap -pitch $bump_pitch -offset $x -nets $net
    add_pdn_stripe -grid top -layer M8 -width $strap -pitch $bump_pitch -offset $y -nets $net
  }
}

# VIAS
# Cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The top's M6 straps drop onto each partition's M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells credit_bank \
  -halo [list $::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO)]
add_pdn_connect -grid partitions -layers {M5 M6}
