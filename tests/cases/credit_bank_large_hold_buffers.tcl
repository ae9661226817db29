read_db $::env(SOURCE_DATABASE)
set large [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [$inst swapMaster $large]} {
    incr swapped
  }
}
puts "$swapped hold buffers swapped to [$large getName]"
write_db $::env(BAD_DATABASE)
