source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

proc block_property {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

# rail ports straight above or below the partition pin that they feed, on its layer
set placed 0
for {set rail 0} {$rail < 8} {incr rail} {
  set inst [$block findInst u_rail$rail]
  set x0 [block_property ecte_column_x[expr {$rail % 4}]]
  set y [expr {$rail < 4 ? $die_height : 0.0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![string match rail_* $pin] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set x [expr {$x0 + double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
        -force_to_die_boundary
      incr placed
    }
  }

  # the partition's scan ports in the channel west of it
  set first [expr {2 + 3 * $rail}]
  set scan [buses "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]" "scan_in\[[expr {$first + 2}]\]" \
    "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]" "scan_out\[[expr {$first + 2}]\]"]
  place_edge_pins $scan [expr {$rail < 4 ? "top" : "bottom"}] [expr {$x0 - 4.0}] [expr {$x0 - 1.0}] {M3 M5}
}

# tied byte-count bits have no net to follow: over the partition pin of the same bit
for {set index 0} {$index < 48} {incr index} {
  set bterm [$block findBTerm "rail_tx_bytes\[$index\]"]
  if {$bterm eq "NULL" || [lindex [$bterm getFirstPinLocation] 0]} {
    continue
  }
  set rail [expr {$index / 6}]
  set inst [$block findInst u_rail$rail]
  set iterm [$inst findITerm "rail_tx_bytes\[[expr {$index % 6}]\]"]
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set x [expr {[block_property ecte_column_x[expr {$rail % 4}]] + double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {$rail < 4 ? $die_height : 0.0}]
  place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -force_to_die_boundary
  incr placed
}

# host, control, clock, reset and the top's own scan ports on the west edge. The egress beat comes west
# through the stripe buffer's corridor, so the host output bits are centred on the edge, and the host input
# bits, which fan out to every stripe SRAM, take its two ends. Each stream's handshake lies in the middle.
proc around_middle {bits middle} {
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] $middle [lrange $bits $half end]]
}
set host_in [buses dma_in_data dma_in_desc]
set host_in_handshake [buses dma_in_valid dma_in_ready dma_in_start dma_in_end]
set control [buses axil_awvalid axil_awready axil_awaddr axil_awprot axil_wvalid axil_wready axil_wdata axil_wstrb \
  axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr axil_arprot axil_rvalid axil_rready \
  axil_rdata axil_rresp cfg_clk_out]
set middle [buses core_clk core_rst_n scan_en scan_mode {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}]
set host_out [around_middle [buses dma_out_desc dma_out_data] \
  [buses dma_out_valid dma_out_ready dma_out_start dma_out_end]]
set total [expr {[llength $host_in] + [llength $host_in_handshake] + [llength $control] + [llength $middle] \
  + [llength $host_out]}]
set below [expr {$total / 2 - [llength $host_out] / 2}]
set west [concat [lrange $host_in 0 [expr {$below - 1}]] $host_out $middle $host_in_handshake $control \
  [lrange $host_in $below end]]
place_edge_pins $west left 1.0 [expr {$die_height - 1.0}] {M4 M6}

check_pins_placed
puts "ecte_top pins: $placed rail ports over their partitions, [llength $west] on the west edge"
