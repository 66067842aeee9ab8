source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]

set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*]
if {[llength $cfg_gate] != 1} {
  error "expected one clock gate in clock_reset, found [llength $cfg_gate]"
}
set cfg_pin [get_pins -of_objects $cfg_gate -filter "direction == output"]
# scan mode holds the configuration clock gate open, so the configuration clock follows core_clk
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 $cfg_pin
# forwarded configuration clock, which clocks the control master and its AXI4-Lite signals
create_generated_clock -name cfg_clk_out -source $cfg_pin -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

# rail clocks
for {set rail 0} {$rail < 8} {incr rail} {
  create_clock -name rail_rx_clk$rail -period 5000 [get_ports "rail_rx_clk\[$rail\]"]
  create_clock -name rail_tx_clk$rail -period 5000 [get_ports "rail_tx_clk\[$rail\]"]
}

set_clock_uncertainty -setup 20 [get_clocks {core_clk cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup 35 [get_clocks {rail_rx_clk* rail_tx_clk*}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# scan mode holds every reset synchronizer released
set_case_analysis 1 [get_ports scan_mode]
# shift selects the scan inputs of every scan flop and opens every clock gate but the configuration one
set_case_analysis 1 [get_ports scan_en]
# the reset inputs reach nothing in scan mode and are tied inactive
set_case_analysis 1 [get_ports {core_rst_n rail_rx_rst_n[*] rail_tx_rst_n[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

proc rail_bits {name rail width} {
  set ports {}
  for {set bit [expr {$rail * $width}]} {$bit < ($rail + 1) * $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return [get_ports $ports]
}

# rail receive and transmit
for {set rail 0} {$rail < 8} {incr rail} {
  set outside [at_mean_arrival rail_rx_clk$rail]
  set rx_inputs [concat [rail_bits rail_rx_valid $rail 1] [rail_bits rail_rx_data $rail 256] \
    [rail_bits rail_rx_start $rail 1] [rail_bits rail_rx_end $rail 1] [rail_bits rail_rx_bytes $rail 6]]
  set_input_delay {*}$outside -max 2000 $rx_inputs
  set_input_delay {*}$outside -min 0 $rx_inputs
  set_output_delay {*}$outside -max 2000 [rail_bits rail_rx_ready $rail 1]
  set_output_delay {*}$outside -min 0 [rail_bits rail_rx_ready $rail 1]

  set outside [at_mean_arrival rail_tx_clk$rail]
  set tx_outputs [concat [rail_bits rail_tx_valid $rail 1] [rail_bits rail_tx_data $rail 256] \
    [rail_bits rail_tx_start $rail 1] [rail_bits rail_tx_end $rail 1] [rail_bits rail_tx_bytes $rail 6]]
  set_input_delay {*}$outside -max 2000 [rail_bits rail_tx_ready $rail 1]
  set_input_delay {*}$outside -min 0 [rail_bits rail_tx_ready $rail 1]
  set_output_delay {*}$outside -max 2000 $tx_outputs
  set_output_delay {*}$outside -min 0 $tx_outputs
}

# host
set outside [at_mean_arrival core_clk]
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$outside -max 2000 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_output_delay {*}$outside -max 2000 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs

# control, timed to the forwarded clock
set outside [at_mean_arrival cfg_clk_out]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$outside -max 2000 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 2000 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# scan chains, one clock each
set chain_clocks {core_clk cfg_clk}
for {set rail 0} {$rail < 8} {incr rail} {
  lappend chain_clocks core_clk rail_rx_clk$rail rail_tx_clk$rail
}
for {set chain 0} {$chain < 26} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
