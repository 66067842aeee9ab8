source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(TIMING_MODE)
set failures 0

# worst and total negative slack of each path group: setup at SS, hold at FF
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

set groups [lsort [sta::path_group_names]]
foreach {check corner} {setup slow hold fast} {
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

puts "FLAT TIMING [expr {$failures ? "FAIL" : "PASS"}] $::env(TIMING_TOP)/$mode: setup at SS and hold at FF, flat, $::env(TIMING_NETLISTS)"
exit [expr {$failures ? 1 : 0}]
