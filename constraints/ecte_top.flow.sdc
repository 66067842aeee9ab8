source [file join [file dirname [info script]] ecte_top.func.sdc]

# The layout steps from the clock tree on leave scan_en free, so that hold repair also covers the shift
# paths (scan flop output to the next scan input), which the functional case analysis hides. Each
# sign-off mode holds scan_en by its own case analysis.
unset_case_analysis [get_ports scan_en]

# The rail ports and the rail scan chains reach only the partitions' registers, which the top sees through
# their timing views. The port budgets above therefore count from the rail clock's edge at the port rather
# than from those registers' mean arrival, which would ask for hold buffers worth the partition's whole tree
# on every receive input and fail every transmit output by as much. The layout counts them from the
# partition's clock pin plus the partition's own mean register latency, the slow corner's for setup and
# the fast corner's for hold. One session holds both corners, so each latency is right only at the corner
# where its check binds: inputs are then stricter than the truth at the other corner, but outputs are
# kinder, by the difference of the two latencies (about 155 ps), in setup at FF and hold at SS. These
# constraints only steer repair. Sign-off keeps the specification's budgets, and the flat timing check,
# which counts from the partitions' registers at each corner on its own, judges every corner.
set partition_latency [dict create {*}$::env(PARTITION_CLOCK_LATENCY)]

proc partition_budget {clock pin inputs outputs budget} {
  set kind [string range $clock 0 end-1]
  set slow [dict get $::partition_latency $kind/slow]
  set fast [dict get $::partition_latency $kind/fast]
  if {[llength $inputs] > 0} {
    set_input_delay -clock $clock -reference_pin $pin -max [expr {$budget + $slow}] $inputs
    set_input_delay -clock $clock -reference_pin $pin -min $fast $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay -clock $clock -reference_pin $pin -max [expr {$budget - $slow}] $outputs
    set_output_delay -clock $clock -reference_pin $pin -min [expr {-$fast}] $outputs
  }
}

for {set rail 0} {$rail < 8} {incr rail} {
  set rx_inputs [concat [rail_bits rail_rx_valid $rail 1] [rail_bits rail_rx_data $rail 256] \
    [rail_bits rail_rx_start $rail 1] [rail_bits rail_rx_end $rail 1] [rail_bits rail_rx_bytes $rail 6]]
  set tx_outputs [concat [rail_bits rail_tx_valid $rail 1] [rail_bits rail_tx_data $rail 256] \
    [rail_bits rail_tx_start $rail 1] [rail_bits rail_tx_end $rail 1] [rail_bits rail_tx_bytes $rail 6]]
  partition_budget rail_rx_clk$rail [get_pins u_rail$rail/rail_rx_clk] $rx_inputs [rail_bits rail_rx_ready $rail 1] 580
  partition_budget rail_tx_clk$rail [get_pins u_rail$rail/rail_tx_clk] [rail_bits rail_tx_ready $rail 1] $tx_outputs 580

  set rx_chain [expr {3 + 3 * $rail}]
  set tx_chain [expr {4 + 3 * $rail}]
  partition_budget rail_rx_clk$rail [get_pins u_rail$rail/rail_rx_clk] [get_ports "scan_in\[$rx_chain\]"] \
    [get_ports "scan_out\[$rx_chain\]"] 71
  partition_budget rail_tx_clk$rail [get_pins u_rail$rail/rail_tx_clk] [get_ports "scan_in\[$tx_chain\]"] \
    [get_ports "scan_out\[$tx_chain\]"] 71
}
