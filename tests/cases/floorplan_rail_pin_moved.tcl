# fails: pin_sides
# a rail port moved from the rail edge to the spine edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name rail_rx_valid -layer M3 -location [list [expr {[$die dx] / 4000.0}] 0.0] -force_to_die_boundary
