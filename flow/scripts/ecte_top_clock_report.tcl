source $::env(FLOW_SCRIPTS)/ecte_rail_cts_report.tcl

# registers' latency and spread, and each macro clock pin against its clock's register mean; a clock that
# reaches only the partitions has no mean at the top, and its pins are listed with their latency alone
proc report_clock_latencies {title} {
  puts "\n$title: clock latency from the port, ps, midway between early and late"
  puts [format "%-12s %-6s %7s %7s %7s %7s %6s" clock corner regs min mean max spread]
  set means [dict create]
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
      lassign [register_latency $clock $corner] low mean high
      if {$mean eq ""} {
        continue
      }
      dict set means $clock $corner $mean
      puts [format "%-12s %-6s %7d %7.1f %7.1f %7.1f %6.1f" $clock $corner \
        [llength [register_clock_pins $clock]] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts [format "%-56s %-12s %-6s %8s %8s" "macro clock pin" clock corner latency offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
        foreach corner $corners {
          set latency [clock_pin_latency $pin $clock $corner]
          if {$latency eq ""} {
            continue
          }
          if {[dict exists $means $clock $corner]} {
            set offset [format %+8.1f [expr {$latency - [dict get $means $clock $corner]}]]
          } else {
            set offset [format %8s -]
          }
          puts [format "%-56s %-12s %-6s %8.1f %s" [get_full_name $pin] $clock $corner $latency $offset]
        }
      }
    }
  }
}
