# NET NAMES
# Tree buffers built by the flow drive a net of their own name. A Verilog
# netlist can't declare a wire and an instance of one name, and yosys stops
# on it, so the net takes a suffix. Run alone, the script renames the nets of
# NAMES_DATABASE in place.
if {[info exists ::env(NAMES_DATABASE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(NAMES_DATABASE) [file rootname $::env(NAMES_DATABASE)].sdc
}

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix net
  while {[$block findNet ${name}_$suffix] ne "NULL" || [$block findInst ${name}_$suffix] ne "NULL"} {
    append suffix _net
  }
  if {![$net rename ${name}_$suffix]} {
    error "unique_names: could not rename net $name"
  }
  incr renamed
}
puts "names: $renamed nets renamed after their driving instances"

if {[info exists ::env(NAMES_DATABASE)]} {
  write_db $::env(RESULTS_DIR)/$::env(NAMES_DATABASE)
}
