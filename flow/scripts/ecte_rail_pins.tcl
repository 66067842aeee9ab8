set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

source $::env(FLOW_SCRIPTS)/pin_rows.tcl

# spine edge: transmit header west, the decode and transmit words by bit, tracker and decode control east
set spine_west [buses enc_valid enc_start enc_credit enc_seq enc_epoch enc_desc]
set spine_words [interleave dec_word dec_prod_a dec_prod_b enc_data]
set half [expr {[llength $spine_words] / 2}]
set spine_words [concat [lrange $spine_words 0 [expr {$half - 1}]] \
  [buses core_clk core_rst_n] [lrange $spine_words $half end]]
set spine_east [buses ctl_rx_enable ctl_full arr_valid arr_ready arr_seq arr_epoch arr_desc arr_slot \
  arr_status arr_free_valid arr_free_slot cmd_valid cmd_use cmd_slot cmd_row cmd_free cmd_coef_a cmd_coef_b]
set spine [concat $spine_west $spine_words $spine_east]
place_edge_pins $spine bottom 1.0 [expr {$die_width - 1.0}] {M3 M5}

# rail edge: receive control west, data by bit with the rail clocks in the middle, transmit control east
set rail_west [buses rail_rx_rst_n rail_rx_valid rail_rx_ready rail_rx_start rail_rx_end rail_rx_bytes]
set rail_words [interleave rail_rx_data rail_tx_data]
set half [expr {[llength $rail_words] / 2}]
set rail_words [concat [lrange $rail_words 0 [expr {$half - 1}]] \
  [buses rail_rx_clk rail_tx_clk] [lrange $rail_words $half end]]
set rail_east [buses rail_tx_rst_n rail_tx_valid rail_tx_ready rail_tx_start rail_tx_end rail_tx_bytes]
set rail [concat $rail_west $rail_words $rail_east]
place_edge_pins $rail top 1.0 [expr {$die_width - 1.0}] {M3 M5}

# static and scan pins on the west side, low in the core-domain rows
set static [buses scan_en scan_mode scan_in scan_out ctl_rail_index]
place_edge_pins $static left 2.0 [expr {2.0 + [llength $static]}] {M4}

check_pins_placed
puts "ecte_rail pins: [llength $spine] on the spine edge, [llength $rail] on the rail edge, [llength $static] on the west side"
