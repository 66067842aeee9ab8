foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)

# 5% on-chip variation on cells and wires, as the constraints give it; clocks ideal
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
estimate_parasitics -placement

# the unit of a pin: its instance path without the cell's own name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  set inst [file dirname [string map {. /} [lindex [split $name /] 0]]]
  return [expr {$inst eq "." ? "top" : [string map {/ .} $inst]}]
}

puts "setup at the slow corner after placement, ideal clocks, 5% derate"
puts [format "%-16s %10s %12s %10s" clock "wns (ps)" "tns (ps)" endpoints]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "%-16s %10.1f %12.1f %10d" $clock [get_property [lindex $worst 0] slack] $tns [llength $paths]]
}

puts "\nworst paths of each clock: slack (ps), cells on the path, start, end"
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    set cells [expr {[llength [get_property $path points]] / 2}]
    puts [format "%-16s %8.1f %3d  %s (%s) -> %s (%s)" $clock [get_property $path slack] $cells \
      [get_full_name [get_property $path startpoint]] [unit_of [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [unit_of [get_property $path endpoint]]]
  }
}

puts "\nplaced cells by threshold voltage, taps left out"
set counts [dict create]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts [format "all    %8d, %.1f um2" $total $area]

puts ""
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
