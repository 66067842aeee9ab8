source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set head_width 133.0
set spine_height 120.0
set channel 10.0
set die_margin 1.08
set grid 0.576
set row_height 0.27
set strip_utilization 0.5

# own cells, SRAMs and partitions
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
set flop_count 0
set sram_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "ecte_rail"} {
      lappend partitions $inst
    } else {
      set sram_area [expr {$sram_area + [master_area_um2 $master]}]
    }
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [master_area_um2 $master]}]
  if {[$master isSequential]} {
    incr flop_count
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area_um2 [$db findMaster $twin]] - [master_area_um2 $master]}]
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 940 "expected 8 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# port buffer strip: the rail ports of one partition, buffered at half density, on at least twelve rows
set rail_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^rail_} [$bterm getName]]} {
    incr rail_ports
  }
}
set buffer_area [master_area_um2 [$db findMaster $::env(PORT_BUFFER)]]
set strip_needed [expr {$rail_ports / 8.0 * $buffer_area / $strip_utilization / $partition_width}]
set strip [expr {max(12 * $row_height, ceil($strip_needed / $row_height) * $row_height) \
  + $::env(MACRO_ROWS_HALO_Y)}]

# rows of partitions beside the spine, head at the west end
set die_width [expr {ceil((2 * $die_margin + $head_width + 4 * $partition_width + 3 * $channel) / $grid) * $grid}]
set stack_height [expr {2 * ($strip + $partition_height) + $spine_height}]

# the head's stripe columns of six SRAMs, with the corridor between their halves, must fit too; any height
# they add goes to the spine
set stripe_master [$db findMaster fakeregfile_128x64]
set least_corridor 40.0
set stripe_height [expr {6 * double([$stripe_master getHeight]) / $dbu + 2 * $::env(MACRO_ROWS_HALO_Y) + $least_corridor}]
set die_height [expr {ceil((2 * $die_margin + max($stack_height, $stripe_height)) / $grid) * $grid}]
set column_x {}
set east [expr {$die_width - $die_margin}]
for {set column 3} {$column >= 0} {incr column -1} {
  set x [expr {floor(($east - $partition_width) / $grid) * $grid}]
  set column_x [linsert $column_x 0 $x]
  set east [expr {$x - $channel}]
}
set channel_width [expr {[lindex $column_x 1] - [lindex $column_x 0] - $partition_width}]
set head_east [lindex $column_x 0]
set south_y [expr {ceil(($die_margin + $strip) / $grid) * $grid}]
set north_y [expr {floor(($die_height - $die_margin - $strip - $partition_height) / $grid) * $grid}]
set spine_y0 [expr {$south_y + $partition_height}]
set spine_y1 $north_y

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]"

foreach {name value} [list ecte_south_y $south_y ecte_north_y $north_y ecte_head_east $head_east \
    ecte_spine_y0 $spine_y0 ecte_spine_y1 $spine_y1] {
  odb::dbDoubleProperty_create $block $name $value
}
foreach x $column_x column {0 1 2 3} {
  odb::dbDoubleProperty_create $block ecte_column_x$column $x
}

set core_area [expr {($die_width - 2 * $die_margin) * ($die_height - 2 * $die_margin)}]
set free_area [expr {$core_area - 8 * $partition_width * $partition_height - $sram_area}]
puts "ecte_top floorplan"
puts [format "  own cells %d (%d sequential), area %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" \
  $cell_count $flop_count $cell_area $scan_growth $sram_area]
puts [format "  partition %.3f x %.3f um" $partition_width $partition_height]
puts [format "  width: %.2f margins + %.1f head + 4 x %.3f + 3 channels of %.3f = %.3f um" \
  [expr {2 * $die_margin}] [expr {$head_east - $die_margin}] $partition_width $channel_width $die_width]
puts [format "  height: %.2f margins + 2 x (%.2f strip + %.3f partition) + %.3f spine = %.3f um" \
  [expr {2 * $die_margin}] $strip $partition_height [expr {$spine_y1 - $spine_y0}] $die_height]
puts [format "  port strip: %d rail ports a row at %.3f um2 a buffer needs %.2f um, %.2f um given" \
  [expr {$rail_ports / 2}] $buffer_area $strip_needed $strip]
puts [format "  own cells fill %.1f%% of the area free of partitions and SRAMs" \
  [expr {100 * ($cell_area + $scan_growth) / $free_area}]]
