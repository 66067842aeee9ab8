source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target_utilization 0.62
set pin_channel 2.4
set back_gap 0.5
set band_halo 1.08
set die_margin 1.08
set die_step_x 1.728
set die_step_y 2.16

# cell and macro areas
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
set flop_count 0
set scan_count 0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [master_area_um2 $master]}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [master_area_um2 $master]}]
  if {[$master isSequential]} {
    incr flop_count
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr scan_count
    set twin_area [master_area_um2 [$db findMaster $twin]]
    set scan_growth [expr {$scan_growth + $twin_area - [master_area_um2 $master]}]
  }
}
if {[llength $srams] != 12} {
  utl::error FLW 901 "expected 12 SRAMs in ecte_rail, found [llength $srams]"
}

# band width: six face-to-face pairs, backs abutting at a small gap
set sram_width 0.0
set sram_height 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_width [expr {max($sram_width, double([$master getWidth]) / $dbu)}]
  set sram_height [expr {max($sram_height, double([$master getHeight]) / $dbu)}]
}
set band_width [expr {12 * $sram_width + 6 * $pin_channel + 5 * $back_gap}]
set band_height [expr {$sram_height + 2 * $band_halo}]
set die_width [expr {ceil(($band_width + 2 * $die_margin) / $die_step_x - 1e-6) * $die_step_x}]
set core_width [expr {$die_width - 2 * $die_margin}]

# taps: one at each row end and about every 25 um
set site_height 0.27
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area_um2 $tap_master]
set row_area [expr {($cell_area + $scan_growth) / $target_utilization}]
set rows [expr {ceil($row_area / $core_width / $site_height)}]
set tap_area_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]
set placed_area [expr {$cell_area + $scan_growth + $tap_area_total}]

# core height: the cells after placement are 62% of the core less the SRAMs
# Placement repair added 9% to the cell area of the first full-size run, so the outline is sized for that
# area and the target holds from placement on. Rounding goes down so the die never dilutes it.
set placement_growth 1.09
set core_area [expr {$placed_area * $placement_growth / $target_utilization + $sram_area}]
set core_height [expr {$core_area / $core_width}]
set die_height [expr {floor(($core_height + 2 * $die_margin) / $die_step_y + 1e-6) * $die_step_y}]
set core_height [expr {$die_height - 2 * $die_margin}]
set row_height [expr {$core_height - $band_height}]

# rail-domain and core-domain shares, from the fan-in cones of each clock's registers
set domain_area [dict create]
set cell_domain [dict create]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set data_pins [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "direction == input"]
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    dict lappend cell_domain $name $clock_name
  }
}
foreach name [dict keys $cell_domain] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set domains [lsort -unique [dict get $cell_domain $name]]
  set share [expr {[master_area_um2 [$inst getMaster]] / [llength $domains]}]
  foreach clock_name $domains {
    if {![dict exists $domain_area $clock_name]} {
      dict set domain_area $clock_name 0.0
    }
    dict set domain_area $clock_name [expr {[dict get $domain_area $clock_name] + $share}]
  }
}
set core_domain_area 0.0
set rail_domain_area 0.0
dict for {clock_name area} $domain_area {
  if {[string match core_clk* $clock_name]} {
    set core_domain_area [expr {$core_domain_area + $area}]
  } else {
    set rail_domain_area [expr {$rail_domain_area + $area}]
  }
}
set core_share [expr {$core_domain_area / ($core_domain_area + $rail_domain_area)}]

# band position: core-domain rows below, rail-domain rows above
set core_rows_height [expr {$core_share * ($core_height - $band_height)}]
set band_y [expr {$die_margin + round($core_rows_height / $site_height) * $site_height}]
set sram_y [expr {$band_y + $band_halo}]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]"

# geometry for the macro, pin and grid steps
foreach {name value} [list ecte_pin_channel $pin_channel ecte_back_gap $back_gap \
    ecte_sram_y $sram_y ecte_sram_top [expr {$sram_y + $sram_height}] \
    ecte_band_y $band_y ecte_band_top [expr {$band_y + $band_height}] \
    ecte_spine_band_top [expr {$die_height / 3.0}]] {
  odb::dbDoubleProperty_create $block $name $value
}

puts "ecte_rail floorplan"
puts [format "  cells %d (%d sequential, %d to scan twins), cell area %.1f um2, scan growth %.1f um2, taps %.1f um2" \
  $cell_count $flop_count $scan_count $cell_area $scan_growth $tap_area_total]
puts [format "  SRAMs %d, area %.1f um2, each at most %.2f x %.2f um" [llength $srams] $sram_area $sram_width $sram_height]
puts [format "  band: 12 x %.2f + 6 channels x %.2f + 5 gaps x %.2f = %.2f um wide, %.2f um tall with halos" \
  $sram_width $pin_channel $back_gap $band_width $band_height]
puts [format "  core: (%.1f + %.1f + %.1f) x %.2f / %.2f + %.1f um2 of SRAMs = %.1f um2, rows %.2f um tall" \
  $cell_area $scan_growth $tap_area_total $placement_growth $target_utilization $sram_area $core_area $row_height]
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "  utilization %.1f%% of the core less the band, %.1f%% of the core less the SRAMs" \
  [expr {100 * $placed_area / ($core_width * ($core_height - $band_height))}] \
  [expr {100 * $placed_area / ($core_width * $core_height - $sram_area)}]]
puts [format "  core-domain share %.2f (%.1f um2 core, %.1f um2 rail), band at y %.3f um" \
  $core_share $core_domain_area $rail_domain_area $band_y]
