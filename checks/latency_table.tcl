# clock latency of a pin at one corner from the level's clock port, midway between early and late arrival
proc pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc master_of {pin} {
  set cell [get_property [get_property $pin instance] liberty_cell]
  return [expr {$cell eq "" ? "" : [get_name $cell]}]
}

# one row of the table at SS and FF; a pin without an arrival of its clock goes on the missing list
proc write_rows {kind pin clock master} {
  global table missing
  foreach corner {slow fast} {
    set latency [pin_latency $pin $clock $corner]
    if {$latency eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    puts $table [format "%s %s %s %.2f %s %s" $kind $clock $corner $latency [get_full_name $pin] $master]
  }
}

# Registers are the edge-triggered cells that a clock reaches. Clock gates and macros are left out, and
# the SRAMs' clock pins are listed on their own.
set db [ord::get_db]
set table [open $::env(LATENCY_TABLE).new w]
puts $table "# level $::env(TIMING_TOP), mode $::env(TIMING_MODE), latency in ps from the clock port"
puts $table "# kind clock corner latency pin master"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set missing {}
foreach clock $clocks {
  set registers 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [master_of $pin]
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL" || [$db_master isBlock] || [string match ICG* $master]} {
      continue
    }

    # a register behind a clock gate that defines a clock of its own belongs to that clock
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    incr registers
    write_rows register $pin $clock $master
  }
  puts "INFO registers   $clock: $registers"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
      write_rows sram $pin $clock [[$inst getMaster] getName]
    }
  }
}

# The partitions' clock pins are hierarchical pins of the flat session. Their arrival is that of the pin's
# node in the joined parasitics, the point where the top's wire ends at the partition's boundary.
foreach instance $partitions {
  set cell [get_cells $instance]
  if {[llength $cell] != 1} {
    error "partition instance $instance is not in the netlist"
  }
  set master [get_property $cell ref_name]
  set clock_pins 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
      incr clock_pins
      write_rows partition $pin $clock $master
    }
  }
  puts "INFO partition  $instance: $clock_pins clock pins"
}
puts $table "end"
close $table

if {[llength $missing]} {
  error "[llength $missing] clock pins have no rising arrival of their clock, such as [lrange $missing 0 2]"
}
file rename -force $::env(LATENCY_TABLE).new $::env(LATENCY_TABLE)
puts "INFO latency    table written to $::env(LATENCY_TABLE)"
