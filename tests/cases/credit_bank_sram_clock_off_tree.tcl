read_db $::env(SOURCE_DATABASE)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr count
  }
}
puts "clock pins of $count SRAMs disconnected"
write_db $::env(BAD_DATABASE)
