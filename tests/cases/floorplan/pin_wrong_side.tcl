# lb_clk moved from the west edge to the east edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name lb_clk -layer M4 -force_to_die_boundary \
  -location [list [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu / 4.0 }]]
