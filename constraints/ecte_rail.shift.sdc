source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name rail_rx_clk -period 5000 [get_ports rail_rx_clk]
create_clock -name rail_tx_clk -period 5000 [get_ports rail_tx_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {rail_rx_clk rail_tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# scan mode holds every reset synchronizer released
set_case_analysis 1 [get_ports scan_mode]
# shift selects the scan inputs of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the reset inputs reach nothing in scan mode and are tied inactive
set_case_analysis 1 [get_ports {core_rst_n rail_rx_rst_n rail_tx_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# rail receive
set outside [at_mean_arrival rail_rx_clk]
set rx_inputs [get_ports {rail_rx_valid rail_rx_data[*] rail_rx_start rail_rx_end rail_rx_bytes[*]}]
set_input_delay {*}$outside -max 2000 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 2000 [get_ports rail_rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rail_rx_ready]

# rail transmit
set outside [at_mean_arrival rail_tx_clk]
set tx_outputs [get_ports {rail_tx_valid rail_tx_data[*] rail_tx_start rail_tx_end rail_tx_bytes[*]}]
set_input_delay {*}$outside -max 2000 [get_ports rail_tx_ready]
set_input_delay {*}$outside -min 0 [get_ports rail_tx_ready]
set_output_delay {*}$outside -max 2000 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# spine
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports -filter "direction == input" {ctl_rx_enable arr_* cmd_* enc_*}]
set spine_outputs [get_ports -filter "direction == output" {ctl_* arr_* dec_* enc_*}]
set_input_delay {*}$outside -max 2000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 2000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan chains, one clock each
set chain_clocks {core_clk rail_rx_clk rail_tx_clk}
for {set chain 0} {$chain < 3} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# the rail number is tied at the top and read only by the framers, so it is bounded by one rail period with no hold check
set_max_delay -ignore_clock_latency -from [get_ports ctl_rail_index[*]] 5000
set_false_path -hold -from [get_ports ctl_rail_index[*]]

# rail receive to core: fill toggles and the arrival write pointer into synchronizers, and the records they qualify
set_max_delay -ignore_clock_latency -from [get_clocks rail_rx_clk] -to [get_clocks core_clk] 5000
set_false_path -hold -from [get_clocks rail_rx_clk] -to [get_clocks core_clk]

# core to rail receive: free toggles, the arrival read pointer and the receive enable into synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rail_rx_clk] 5000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rail_rx_clk]

# rail transmit to core: the gray count of sent fragments into a synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks rail_tx_clk] -to [get_clocks core_clk] 5000
set_false_path -hold -from [get_clocks rail_tx_clk] -to [get_clocks core_clk]

# core to rail transmit: the gray count of written fragments and the header words it qualifies
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rail_tx_clk] 5000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rail_tx_clk]
