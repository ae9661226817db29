# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts SRAM clock pins on a macro tree that arrives far
# earlier than their flops. They are taken off here and hung on the register
# tree once it is built (flow/common/repair_after_tree.tcl).
set block [ord::get_db_block]
set ::sram_clock_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::sram_clock_roots [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "clock: [dict size $::sram_clock_roots] SRAM clock pins held back from the tree"
