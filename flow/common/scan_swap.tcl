# The library has no scan flop with Q, so synthesis is kept to the QN flops,
# which map one for one. scan_replace crashes on this library.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_[A-Z]+$} $master_name -> edge drive]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  # SAME NETS, NEW MASTER
  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_L]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  error "scan: [llength $kept] flops have no scan twin: [lrange $kept 0 9]"
}
