# CLOCK ROOT
# clk enters the centre channel from the south pin and is buffered once at
# the centre of the spine, equidistant from the eight partition clock pins;
# the tree builder grows every branch from there.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -location [list $centre_x $centre_y] \
  -buffer_name clock_root -net_name clock_spine
