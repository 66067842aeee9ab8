set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc block_property {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}
set pin_channel [block_property ecte_pin_channel]
set back_gap [block_property ecte_back_gap]
set sram_y [block_property ecte_sram_y]
set sram_top [block_property ecte_sram_top]

# the data port bit that feeds a pin, walking back through cells and registers but not clocks
proc source_port_bit {iterm depth pattern} {
  set nets [list [$iterm getNet]]
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "CLK"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# group the SRAMs by the 64-bit word of the data bus that they store
set fragment {}
set transmit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set bit [source_port_bit [$inst findITerm {wdata_in[0]}] 12 {^(rail_rx_data|enc_data)\[}]
  if {![regexp {^(rail_rx_data|enc_data)\[([0-9]+)\]$} $bit -> bus index]} {
    utl::error FLW 902 "[$inst getName]: wdata_in\[0\] traces to '$bit', not to a data port"
  }
  set word [expr {$index / 64}]
  if {$bus eq "rail_rx_data"} {
    lappend fragment [list $word [$inst getName]]
  } else {
    lappend transmit [list $word [$inst getName]]
  }
}
if {[llength $fragment] != 8 || [llength $transmit] != 4} {
  utl::error FLW 903 "expected 8 fragment and 4 transmit SRAMs, found [llength $fragment] and [llength $transmit]"
}
set fragment [lsort -integer -index 0 $fragment]
set transmit [lsort -integer -index 0 $transmit]

# pairs from west to east, in the order of the data bits above them
set pairs [list \
  [list [lindex $fragment 0 1] [lindex $fragment 1 1]] \
  [list [lindex $transmit 0 1] [lindex $transmit 1 1]] \
  [list [lindex $fragment 2 1] [lindex $fragment 3 1]] \
  [list [lindex $fragment 4 1] [lindex $fragment 5 1]] \
  [list [lindex $transmit 2 1] [lindex $transmit 3 1]] \
  [list [lindex $fragment 6 1] [lindex $fragment 7 1]]]

# pins face each other across the channel: the west macro is mirrored
set core [$block getCoreArea]
set x [expr {double([$core xMin]) / $dbu}]
foreach pair $pairs {
  lassign $pair west east
  set width [expr {double([[[$block findInst $west] getMaster] getWidth]) / $dbu}]
  foreach name [list $west $east] orientation {MY R0} offset [list 0 [expr {$width + $pin_channel}]] {
    set master [[$block findInst $name] getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {$sram_y + round(($sram_top - $sram_y - $height) / 2 / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [expr {$x + $offset}] $y] -orientation $orientation -exact
    puts [format "  %-48s %-20s %-2s at %.3f %.3f" $name [$master getName] $orientation [expr {$x + $offset}] $y]
  }
  set x [expr {$x + 2 * $width + $pin_channel + $back_gap}]
}

# no cell rows beside the shorter SRAMs or in the pin channels
set band_y [expr {round([block_property ecte_band_y] * $dbu)}]
set band_top [expr {round([block_property ecte_band_top] * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $band_y && $y < $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "SRAM band: $removed rows removed"
