set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc block_property {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "  %-44s %-2s at %.3f %.3f" $name $orientation $x $y]
}

# partitions: rails 0-3 north from west to east, rails 4-7 south, mirrored so that their rail edge faces south
set south_y [block_property ecte_south_y]
set north_y [block_property ecte_north_y]
for {set rail 0} {$rail < 8} {incr rail} {
  set inst [$block findInst u_rail$rail]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "no partition u_rail$rail"
  }
  set x [block_property ecte_column_x[expr {$rail % 4}]]
  if {$rail < 4} {
    place u_rail$rail $x $north_y R0
  } else {
    place u_rail$rail $x $south_y MX
  }
}

# SRAMs by the clock that writes them: the coefficient tables on cfg_clk, the stripe buffer on core_clk
set stripe {}
set east_end {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ecte_rail"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [expr {[$master findMTerm wclk] ne "NULL" ? "wclk" : "clk"}]
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells $name] -filter "name == $clock_pin"] clocks] {
    get_full_name $clock
  }]
  if {[$master getName] eq "fakeregfile_128x64" && "core_clk" in $clocks} {
    lappend stripe $name
  } else {
    lappend east_end $name
  }
}
if {[llength $stripe] != 24 || [llength $east_end] != 3} {
  utl::error FLW 942 "expected 24 stripe and 3 east-end SRAMs, found [llength $stripe] and [llength $east_end]"
}

# Stripe buffer: four columns of six, three SRAMs south and three north of a corridor at the spine's
# height. The SRAMs block M2 and M4, so over them only M6 runs east and west. The corridor is kept free of
# cells and carries the egress rows west to the row FIFO, which lies between the stripe buffer and the
# host ports, while the SRAMs' own data crosses over them on M6. The middle columns face each other across
# a pin channel, and the outer columns face the ingress to the west and the encoder to the east.
set pin_channel 4.0
set back_gap 1.0
set west_logic 70.0
set sram_width [expr {double([[[$block findInst [lindex $stripe 0]] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[$block findInst [lindex $stripe 0]] getMaster] getHeight]) / $dbu}]
set column_x [list [expr {$core_x0 + $west_logic}] \
  [expr {$core_x0 + $west_logic + $sram_width + $back_gap}] \
  [expr {$core_x0 + $west_logic + 2 * $sram_width + $back_gap + $pin_channel}] \
  [expr {$core_x0 + $west_logic + 3 * $sram_width + 2 * $back_gap + $pin_channel}]]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_Y)
set stack_y [list [expr {ceil(($core_y0 + $halo) / 0.27) * 0.27}] \
  [expr {floor(($core_y1 - $halo - 3 * $sram_height) / 0.27) * 0.27}]]
set index 0
foreach name [lsort -dictionary $stripe] {
  set column [expr {$index / 6}]
  set stack [expr {($index % 6) / 3}]
  set orientation [lindex {R0 MY R0 MY} $column]
  place $name [lindex $column_x $column] [expr {[lindex $stack_y $stack] + ($index % 3) * $sram_height}] $orientation
  incr index
}
set corridor_y0 [expr {[lindex $stack_y 0] + 3 * $sram_height}]
set corridor_y1 [lindex $stack_y 1]
set corridor_x0 [expr {[lindex $column_x 0] - $::env(MACRO_ROWS_HALO_X)}]
set corridor_x1 [expr {[lindex $column_x 3] + $sram_width + $::env(MACRO_ROWS_HALO_X)}]
set corridor [odb::dbBlockage_create $block [expr {round($corridor_x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
  [expr {round($corridor_x1 * $dbu)}] [expr {round($corridor_y1 * $dbu)}]]
$corridor setSoft
puts [format "  stripe corridor %.2f to %.2f um, kept free of cells from %.2f to %.2f um" $corridor_y0 $corridor_y1 \
  $corridor_x0 $corridor_x1]

# coefficient tables and descriptor RAM at the east end of the spine, pins facing the tracker
set spine_y0 [block_property ecte_spine_y0]
set spine_y1 [block_property ecte_spine_y1]
set x $core_x1
foreach name [lsort -dictionary $east_end] {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {floor(($x - $width) / 0.054) * 0.054}]
  set y [expr {round((($spine_y0 + $spine_y1) / 2 - $height / 2) / 0.27) * 0.27}]
  place $name $x $y R0
  set x [expr {$x - $pin_channel}]
}
