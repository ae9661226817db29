set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CLOCK DOMAIN OF EACH FLOP
# Walk back from the clock pin through clock gates and buffers to a port.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root ""
  for {set step 0} {$step < 32 && $root eq ""} {incr step} {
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
      error "scan: no driver on clock net [$net getName] of [$inst getName]"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $driver_master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock of [$inst getName] comes from $driver_master"
    }
  }
  dict lappend domains $root $inst
}

# SCAN PIN EDGE
# Chain ends come back to the edge that holds the scan pins (SCAN_EDGE).
set edge $::env(SCAN_EDGE)
if {$edge ni {north south east west}} {
  error "scan: SCAN_EDGE must be north, south, east or west"
}

# STITCHING
# SCAN_CHAINS lists domain:first chain:count. A domain is cut into stripes of
# equal flop count, one for each chain. A synchronizer's first stage may go
# metastable, so it never ends a chain.
set row_pitch [expr {round(2.0 * $dbu)}]
set chain_report {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain first count
  if {![dict exists $domains $domain]} {
    error "scan: no scan flops on clock $domain"
  }
  set flops [dict get $domains $domain]
  dict unset domains $domain

  # lateral runs along the scan pin edge, depth away from it
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    switch $edge {
      north {set lateral $x; set depth [expr {[$die yMax] - $y}]}
      south {set lateral $x; set depth [expr {$y - [$die yMin]}]}
      east {set lateral $y; set depth [expr {[$die xMax] - $x}]}
      west {set lateral $y; set depth [expr {$x - [$die xMin]}]}
    }
    lappend placed [list $inst $lateral $depth]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]

  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set stop [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $placed $start $stop]

    # Flops on one gated or ungated clock net follow each other, so that a
    # hop joins flops on the same branch of the tree. Hops across branches
    # see the skew between them, and each took a hold buffer.
    set branches {}
    foreach item $stripe {
      set clock_net [[[lindex $item 0] findITerm CLK] getNet]
      dict lappend branches [$clock_net getName] $item
    }
    set keyed_branches {}
    dict for {name items} $branches {
      set sum 0
      foreach item $items {
        incr sum [lindex $item 1]
      }
      lappend keyed_branches [list $name [expr {$sum / [llength $items]}]]
    }

    # Branches run in turn away from the scan pins and back, in rows of 2 um.
    set order {}
    set direction 1
    foreach branch [lsort -integer -index 1 $keyed_branches] {
      set keyed {}
      foreach item [dict get $branches [lindex $branch 0]] {
        lassign $item inst lateral depth
        set row [expr {$depth / $row_pitch}]
        set sweep [expr {$row % 2 ? -$lateral : $lateral}]
        lappend keyed [list $inst [expr {$direction * $row}] $sweep]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $item 0]
      }
      set direction [expr {-$direction}]
    }

    set last [expr {[llength $order] - 1}]
    for {set back $last} {$back > 0} {incr back -1} {
      if {![regexp {sync.*first_stage} [[lindex $order $back] getName]]} {
        break
      }
    }
    if {$back != $last} {
      set ending [lindex $order $back]
      set order [concat [lreplace $order $back $back] [list $ending]]
    }

    set chain [expr {$first + $index}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has no scan_in or scan_out port"
    }

    # scan_in to the first flop
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_chain_$chain"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }

    # Each SDFH stage inverts, so an odd chain gets an inverter before the port.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    # A flop that already drives a port reaches scan_out through a buffer.
    set odd [expr {[llength $order] % 2}]
    if {$odd || [$net getBTermCount] > 0} {
      set cell [expr {$odd ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
      set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $port_net
      $scan_out connect $port_net
    } else {
      $scan_out connect $net
    }

    # drop the tie cell that held the port low before stitching
    if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    lappend chain_report "chain $chain ($domain): [llength $order] flops"
  }
}

if {[dict size $domains]} {
  error "scan: clock domains without chains: [dict keys $domains]"
}
foreach line $chain_report {
  puts "scan: $line"
}
global_connect
