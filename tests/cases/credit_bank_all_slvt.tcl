read_db $::env(SOURCE_DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin]} {
    set slvt [$db findMaster $twin]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "$swapped cells moved to SLVT"
write_db $::env(BAD_DATABASE)
