# the corners that the caller times, each with its own libraries (slow, typ, fast)
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(TIMING_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}

foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TIMING_TOP)

# the routed trees: port budgets count from the registers' mean arrival, as the constraints intend
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# 5% on-chip variation as in sign-off timing. Derates that the constraints set on library cells stay.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The top's constraints leave the partitions' inner crossings to the partition, so its own exceptions
# between its clocks are applied again here, with each rail's clock names. They then also cover any path
# between the same two clocks in the top's own logic.
set partitions [expr {[info exists ::env(TIMING_PARTITIONS)] ? $::env(TIMING_PARTITIONS) : {}}]
if {[llength $partitions]} {
  set file [open $::env(TIMING_PARTITION_SDC)]
  set partition_sdc [read $file]
  close $file
  set crossings {}
  foreach line [split $partition_sdc \n] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]} $line]} {
      lappend crossings $line
    }
    # the partition's SRAMs have only a typical view, and their derate is set by library cell
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
      eval $line
    }
  }
  if {[llength $crossings] == 0} {
    error "no crossing between clocks in $::env(TIMING_PARTITION_SDC)"
  }
  foreach instance $partitions {
    if {![regexp {(\d+)$} $instance -> rail]} {
      error "partition instance $instance has no rail number"
    }
    foreach line $crossings {
      set mapped [string map [list {get_clocks rail_rx_clk]} "get_clocks rail_rx_clk$rail\]" \
        {get_clocks rail_tx_clk]} "get_clocks rail_tx_clk$rail\]"] $line]
      eval $mapped
    }
    puts "INFO crossings  [llength $crossings] exceptions of $::env(TIMING_PARTITION_SDC) for $instance (rail $rail)"
  }
}

# Parasitics: one extraction serves every corner, read for each corner on its own because a file read
# once for all corners left fast-corner hold a few picoseconds off.
set spef_count 0
foreach corner $corners {
  if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef -corner $corner $::env(TIMING_SPEF)
    incr spef_count
  }
  foreach instance $partitions {
    read_spef -corner $corner -path $instance $::env(TIMING_PARTITION_SPEF)
    incr spef_count
  }
}
if {$spef_count == 0} {
  puts "INFO parasitics none read, every wire of $::env(TIMING_TOP) is ideal"
} elseif {![info exists ::env(TIMING_SPEF)] || $::env(TIMING_SPEF) eq ""} {
  puts "INFO parasitics partitions only, the top's own wires are ideal"
}
