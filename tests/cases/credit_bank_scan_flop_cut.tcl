# The eleventh flop of chain 2 takes its scan input from the net that fed the
# tenth, so the chain loses one flop and inverts.
set block [ord::get_db_block]

# next scan input on a net, past buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set scan_input [next_scan_input [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set position 1} {$position < 10} {incr position} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}
set cut [$scan_input getInst]
set feed [$scan_input getNet]
set following [next_scan_input [[$cut findITerm QN] getNet]]
$following disconnect
$following connect $feed
puts "scan edit: [$cut getName] cut out of chain 2"
