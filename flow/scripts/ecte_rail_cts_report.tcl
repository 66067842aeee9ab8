# clock latency of a pin at one corner, midway between its early and late arrival
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set master [[ord::get_db] findMaster [get_property [get_property $cell liberty_cell] name]]
    if {$master eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# {min mean max} of the register latencies of a clock at a corner
proc register_latency {clock corner} {
  set values {}
  foreach pin [register_clock_pins $clock] {
    set latency [clock_pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# registers' latency and spread, and each SRAM clock pin against its clock's register mean
proc report_clock_latencies {title} {
  puts "\n$title: clock latency from the partition pin, ps, midway between early and late"
  puts [format "%-12s %-6s %7s %7s %7s %7s %6s" clock corner regs min mean max spread]
  set means [dict create]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      lassign [register_latency $clock $corner] low mean high
      if {$mean eq ""} {
        puts [format "%-12s %-6s no register is reached" $clock $corner]
        continue
      }
      dict set means $clock $corner $mean
      puts [format "%-12s %-6s %7d %7.1f %7.1f %7.1f %6.1f" $clock $corner \
        [llength [register_clock_pins $clock]] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts [format "%-56s %-12s %-6s %8s %8s" "SRAM clock pin" clock corner latency offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
        foreach corner [dict keys [dict get $means $clock]] {
          set latency [clock_pin_latency $pin $clock $corner]
          if {$latency eq ""} {
            continue
          }
          puts [format "%-56s %-12s %-6s %8.1f %+8.1f" [get_full_name $pin] $clock $corner $latency \
            [expr {$latency - [dict get $means $clock $corner]}]]
        }
      }
    }
  }
}

# cells by kind: hold buffers by the repair's names, and threshold voltage by the master's suffix
proc report_cell_shares {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  set hold_area 0.0
  set hold_count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr count
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_count
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "\n%s: %d cells, %.1f um2 (fill and decap left out); hold buffers %d, %.1f um2, %.2f%% of the area; SLVT %d cells, %.2f%%" \
    $title $count $area $hold_count $hold_area [expr {100.0 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $count}]]
}

proc report_stage_timing {title} {
  puts "\n$title"
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts [format "%-6s setup worst slack %8.1f tns %10.1f   hold worst slack %8.1f tns %10.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
