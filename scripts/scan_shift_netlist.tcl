read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# An edit from tests/cases changes only this copy in memory, never the database.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# FLOPS BY CLOCK PORT
# Walk back from each clock pin through buffers, inverters and clock gates to a port.
set scan_flops {}
set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr other_flops
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root ""
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[$net getBTermCount] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $driver_master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$root eq ""} {
    error "scan shift: clock of [$inst getName] does not come from a port"
  }
  dict incr scan_flops $root
}
dict for {root count} $scan_flops {
  puts "scan flops: $root $count"
}
puts "other flops: $other_flops"

write_verilog $::env(SCAN_NETLIST)
