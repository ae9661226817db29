# LEAF BUFFERS TO THEIR SINKS
# A tree buffer that drives only registers and stands more than reach um
# outside the box of its registers is put on the register nearest the middle
# of the box; legalization then finds it a site there. Returns one entry,
# name and distance, for each buffer moved. In the partition's run r39 the
# tree builder had left the leaf buffer of 14 write-data flops at x = 36 to
# 56 um at x = 83.6 um, and their clock edge had 74.2 ps of slew against 60.
proc clock_leaves_to_sinks {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set sinks {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks $iterm
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $sinks]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign [$output getAvgXY] found bx by
    set outside [expr {max(0, $x0 - $bx, $bx - $x1) + max(0, $y0 - $by, $by - $y1)}]
    if {$outside <= $limit} {
      continue
    }
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    set nearest ""
    foreach sink $sinks x $xs y $ys {
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $sink
        set best $distance
      }
    }
    $inst setLocation {*}[[$nearest getInst] getLocation]
    lappend moved [format "%s %.1f um" [$inst getName] [expr {double($outside) / $dbu}]]
  }
  return $moved
}
