# Registers of the top's own blocks are pinned where the floorplan puts those blocks, before global
# placement, because wire length alone draws them towards the middle of the spine. Regions are not used,
# because the placer's repair buffers join no region and are pushed out of it.
global core dbu
set block [ord::get_db_block]

proc property_value {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [$inst getPlacementStatus] ne "FIRM" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# registers in the given order, column by column from west to east, up each column, over a rectangle
proc pin_in_rectangle {registers x0 y0 x1 y1} {
  global dbu
  set count [llength $registers]
  if {$count == 0} {
    return 0
  }
  set pitch [expr {sqrt(($x1 - $x0) * ($y1 - $y0) / $count)}]
  set rows [expr {max(1, int(($y1 - $y0) / $pitch))}]
  set columns [expr {int(ceil(double($count) / $rows))}]
  set column_pitch [expr {$columns > 1 ? ($x1 - $x0) / ($columns - 1) : 0.0}]
  set row_pitch [expr {($y1 - $y0) / $rows}]
  set index 0
  foreach register $registers {
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    pin $register [expr {round(($x0 + $column * $column_pitch) * $dbu)}] [expr {round(($y0 + $row * $row_pitch) * $dbu)}]
    incr index
  }
  return $count
}

set spine_y0 [property_value ecte_spine_y0]
set spine_y1 [property_value ecte_spine_y1]
set partition_width [expr {double([[[$block findInst u_rail0] getMaster] getWidth]) / $dbu}]
set register_area 0.30

# east end: tracker, arrival records at the tracker, coefficient tables and decode control
set east_x [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[is_sram $inst] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    set east_x [expr {min($east_x, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
# The tracker's own registers are left free, because rows of pinned registers stretch its one-cycle loop.
# Its arrival slices, descriptor interface and decode control, pinned here, draw it to the east end. The
# decode control's command stages go west to their columns as chains, and the coefficient table's reset
# copy and its write-enable synchronizer stay beside its RAMs.
set east_end [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [registers_matching {^(u_tracker\.u_desc\.|u_coef_table\.|gen_arrival\\?\[\d\\?\]\.gen_hop\\?\[1\\?\]\.|u_decode_ctrl\.(?!gen_rail|column_)|u_clock_reset\.coef_\w+_rst_n|u_clock_reset\.u_coef_write_reset\.)}]]
set east_height [expr {$spine_y1 - $spine_y0 - 8.0}]
set east_width [expr {[llength $east_end] * $register_area / 0.25 / $east_height}]
set east_pinned [pin_in_rectangle $east_end [expr {$east_x - 3.0 - $east_width}] [expr {$spine_y0 + 4.0}] \
  [expr {$east_x - 3.0}] [expr {$spine_y1 - 4.0}]]

# reset synchronizers midway between the stripe buffer and the east end, since each reset reaches both
# ends of the die in one cycle
set stripe_x [expr {double([$core xMin]) / $dbu + 70.0}]
set reset_x [expr {($stripe_x + $east_x - 3.0 - $east_width / 2) / 2}]
set reset_y [expr {($spine_y0 + $spine_y1) / 2}]
foreach register [registers_matching {^u_clock_reset\.u_(core|cfg)_reset\.}] {
  pin $register [expr {round($reset_x * $dbu)}] [expr {round($reset_y * $dbu)}]
}

# The cfg clock gate and the registers of its enable stand beside them. The gate's clock pin comes early
# in the core_clk tree, because the cfg tree behind it needs the time, so the enable, launched from a leaf,
# has only what the period leaves after the difference. Left free, the enable registers follow the gated
# clock's far loads as if it were data.
set gate_y [expr {$reset_y + 3.0}]
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_cfg_gate.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    pin $inst [expr {round($reset_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  }
}
foreach register [registers_matching {^u_clock_reset\.(cfg_phase|core_rst_sync_d)\M}] {
  pin $register [expr {round(($reset_x + 2.0) * $dbu)}] [expr {round($gate_y * $dbu)}]
}

# The reset copies of the head's units stand just east of the stripe buffer at mid height, within reach
# of both the synchronizers and every unit of the head. Left free, a copy follows its unit's port
# registers to the west edge and leaves the synchronizer too far behind.
set stripe_east [expr {double([$core xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[is_sram $inst] && [string match u_stripe_buffer.* [$inst getName]]} {
    set stripe_east [expr {max($stripe_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set head_copies [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [registers_matching {^u_clock_reset\.(csr_core|csr_cfg|ingress|stripe|encoder|egress)_rst_n}]]
pin_in_rectangle $head_copies [expr {$stripe_east + 4.0}] [expr {$reset_y - 4.0}] [expr {$stripe_east + 8.0}] \
  [expr {$reset_y + 4.0}]

# the timeout's core_clk register is a stage on its way east to the tracker's timers
set timeout [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [registers_matching {^u_csr\.timeout\\?\[}]]
pin_in_rectangle $timeout [expr {$reset_x - 5.0}] [expr {$reset_y + 10.0}] [expr {$reset_x + 5.0}] [expr {$reset_y + 20.0}]

# The tracker's counter events (good and bad frames, discards) are registered twice on their way west,
# once on the way and once in the counters, which stand beside the control port. The second step also
# holds the counter's increment, so the registers stand at two fifths of the way from the west edge.
set events [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [registers_matching {^u_csr\.event_(low|high)\\?\[([0-9]|1[0-5]|18)\\?\]}]]
set event_x [expr {double([$core xMin]) / $dbu + 0.4 * ($east_x - double([$core xMin]) / $dbu)}]
pin_in_rectangle $events [expr {$event_x - 4.0}] [expr {$reset_y - 4.0}] [expr {$event_x + 4.0}] [expr {$reset_y + 4.0}]

# spine stages: stage k at column k, ordered along the column by the partition pins that they read
set stage_pinned 0
for {set stage 0} {$stage < 4} {incr stage} {
  if {$stage == 0} {
    set pattern {^u_spine_reduce\.(row_|job0|sum_[ab]0|word\d_at0)}
  } else {
    set pattern "^u_spine_reduce\\.(job$stage|sum_\[ab\]$stage|word\\d_at$stage)"
  }
  set keyed {}
  set column_x0 [property_value ecte_column_x$stage]
  foreach register [registers_matching $pattern] {
    set anchor [fixed_anchor [[$register findITerm D] getNet] 0]
    set key [expr {$anchor eq "" ? $column_x0 + $partition_width / 2 : [lindex $anchor 0]}]
    lappend keyed [list $key [$register getName] $register]
  }
  set ordered [lmap item [lsort -real -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $item 2}]
  set column_x1 [expr {min($column_x0 + $partition_width, $east_x - 3.0 - $east_width) - 4.0}]
  set band [expr {min($spine_y1 - $spine_y0 - 8.0, [llength $ordered] * $register_area / 0.20 / ($column_x1 - $column_x0 - 4.0))}]
  set middle [expr {($spine_y0 + $spine_y1) / 2}]
  incr stage_pinned [pin_in_rectangle $ordered [expr {$column_x0 + 4.0}] [expr {$middle - $band / 2}] \
    $column_x1 [expr {$middle + $band / 2}]]
}

# The egress row FIFO, its head multiplexer, the held part of the row and the gearbox lie between the host
# ports and the stripe buffer, where no other traffic passes, at about a third of the area in flops. Each
# row bit has a tile of its eight entries, and bits b, b + 512 and b + 1024, which the gearbox joins in one
# beat bit, have neighbouring tiles. Tiles go up the head in order, so each beat bit's sources lie near
# one height. The select copies stand in the middle of the tiles that they select.
set stripe_west [expr {double([$core xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[is_sram $inst] && [string match u_stripe_buffer.* [$inst getName]]} {
    set stripe_west [expr {min($stripe_west, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set fifo_x0 [expr {double([$core xMin]) / $dbu + 17.0}]
set fifo_x1 [expr {$stripe_west - 4.0}]
set fifo_y0 [expr {double([$core yMin]) / $dbu + 2.0}]
set fifo_y1 [expr {double([$core yMax]) / $dbu - 2.0}]
set row_bits 1536
set tile_columns [expr {round(sqrt($row_bits * ($fifo_x1 - $fifo_x0) / ($fifo_y1 - $fifo_y0)))}]
set tile_rows [expr {int(ceil(double($row_bits) / $tile_columns))}]
set tile_x [expr {($fifo_x1 - $fifo_x0) / $tile_columns}]
set tile_y [expr {($fifo_y1 - $fifo_y0) / $tile_rows}]
set tile_of [dict create]
set tile 0
for {set low 0} {$low < 512} {incr low} {
  for {set bit $low} {$bit < $row_bits} {incr bit 512} {
    set x [expr {$fifo_x0 + ($tile % $tile_columns) * $tile_x}]
    set y [expr {$fifo_y0 + ($tile / $tile_columns) * $tile_y}]
    dict set tile_of $bit [list $x $y]
    incr tile
  }
}

set fifo_pinned 0
foreach register [registers_matching {^u_host_egress\.(gen_entry\\?\[\d\\?\]\.value|held)\\?\[}] {
  set name [$register getName]
  if {[regexp {gen_entry\\?\[(\d)\\?\]\.value\\?\[(\d+)\\?\]} $name -> entry bit]} {
    set dx [expr {($entry % 2) * 0.4 * $tile_x}]
    set dy [expr {($entry / 2) * 0.2 * $tile_y}]
  } elseif {[regexp {held\\?\[(\d+)\\?\]} $name -> held_bit] && $held_bit < 1024} {
    set bit [expr {$held_bit + 512}]
    set dx [expr {0.8 * $tile_x}]
    set dy [expr {0.4 * $tile_y}]
  } else {
    continue
  }
  if {![dict exists $tile_of $bit]} {
    continue
  }
  lassign [dict get $tile_of $bit] x y
  pin $register [expr {round(($x + $dx) * $dbu)}] [expr {round(($y + $dy) * $dbu)}]
  incr fifo_pinned
}

proc tiles_centre {tile_of bits} {
  global dbu
  set xs [lmap bit $bits {lindex [dict get $tile_of $bit] 0}]
  set ys [lmap bit $bits {lindex [dict get $tile_of $bit] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]]
}

set select_pinned 0
foreach register [registers_matching {^u_host_egress\.slice_(source|phase)\\?\[}] {
  regexp {slice_(source|phase)\\?\[(\d+)\\?\]} [$register getName] -> kind index
  if {$kind eq "source"} {
    set first [expr {32 * ($index / 9)}]
    set bits {}
    for {set bit $first} {$bit < $first + 32} {incr bit} {
      lappend bits $bit
    }
  } else {
    set first [expr {64 * ($index / 2)}]
    set bits {}
    for {set bit $first} {$bit < $first + 64} {incr bit} {
      lappend bits [expr {$bit % 512}]
    }
  }
  pin $register {*}[tiles_centre $tile_of $bits]
  incr select_pinned
}

# egress port side: the skid, the gearbox beat and their controls in rows east of the port registers,
# level with the port bits that they feed
proc pin_beside_loads {registers offset} {
  global core dbu
  set count 0
  foreach register $registers {
    set output [$register findITerm QN]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set anchor [fixed_anchor [$output getNet] 1]
    if {$anchor eq ""} {
      continue
    }
    lassign $anchor x y
    pin $register [expr {[$core xMin] + round($offset * $dbu)}] [expr {round($y * $dbu)}]
    incr count
  }
  return $count
}
set egress_pinned 0
foreach {pattern offset} {
  {^u_host_egress\.(skid_data|skid_desc|skid_start|skid_end)} 7.0
  {^u_host_egress\.(skid_select|skid_valid|out_valid|port_valid|out_start|out_lost|ready_late|was_valid|was_offered)} 10.0
  {^u_host_egress\.(beat_data|beat_desc|beat_start|beat_end)} 14.0
} {
  incr egress_pinned [pin_beside_loads [registers_matching $pattern] $offset]
}

puts "clusters: $east_pinned registers at the east end ([format %.1f $east_width] um wide), $stage_pinned spine stage\
  registers at their columns, [llength $events] counter event registers midway, $fifo_pinned row FIFO registers and $select_pinned\
  selects west of the stripe buffer, $egress_pinned egress registers beside the dma_out ports"
