set start [clock milliseconds]
source [file join [file dirname [info script]] timing_session.tcl]
set loaded [clock milliseconds]

set mode $::env(TIMING_MODE)
set failures 0

# worst and total negative slack of each path group
proc judge_group {check corner group} {
  global mode failures
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -group_path_count 1]
  if {[llength $worst] == 0} {
    return
  }
  set failing [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set path [lindex $worst 0]
  set slack [get_property $path slack]
  set ok [expr {$slack >= 0}]
  incr failures [expr {!$ok}]
  puts [format "%-4s %-34s WNS %8.1f ps, TNS %10.1f ps, %6d failing endpoints, worst at %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $check/$mode/$corner/$group $slack $tns [llength $failing] \
    [get_full_name [get_property $path endpoint]]]
}

# setup at SS, hold at every corner; a corner that the session lacks fails the run rather than going untimed
set checks {setup slow hold slow hold typ hold fast}
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach {check corner} $checks {
  if {$corner ni $scenes} {
    error "the session has no $corner corner, only $scenes, so $check at $corner cannot be timed"
  }
}

set groups [lsort [sta::path_group_names]]
foreach {check corner} $checks {
  foreach group $groups {
    judge_group $check $corner $group
  }
  set delay [expr {$check eq "setup" ? "-max" : "-min"}]
  set slack [worst_slack $delay -scene $corner]

  # constraints that time nothing leave an infinite slack, which must not pass
  set ok [expr {$slack >= 0 && $slack < 1e20}]
  incr failures [expr {!$ok}]
  puts [format "%-4s %-34s WNS %8.1f ps, TNS %10.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $check/$mode/$corner/all \
    $slack [total_negative_slack $delay -scene $corner]]
}

report_parasitic_annotation
set done [clock milliseconds]
puts [format "INFO time %-29s %.0f s to load the design, %.0f s to time it, %.0f s in all" $mode \
  [expr {($loaded - $start) / 1000.0}] [expr {($done - $loaded) / 1000.0}] [expr {($done - $start) / 1000.0}]]

puts "FLAT TIMING [expr {$failures ? "FAIL" : "PASS"}] $::env(TIMING_TOP)/$mode: setup at SS, hold at SS, TT and FF, flat, $::env(TIMING_NETLISTS)"
exit [expr {$failures ? 1 : 0}]
