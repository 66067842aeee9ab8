# Hold repair at the tree stage can leave a load that is late for setup behind hold buffers that only
# its neighbours need. Such a load is moved onto the output of the chain's first buffer, and hold on the
# moved branch is left to the repair that follows.

proc buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set found [dict create]
foreach end [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
  set chain {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      continue
    }
    if {[buffer_cell $inst]} {
      lappend chain $inst
      continue
    }
    # the first input after a chain of buffers that holds a hold buffer and feeds other loads
    set hold [lsearch -all -inline -glob [lmap buffer $chain { $buffer getName }] hold*]
    if {[llength $chain] >= 2 && [llength $hold] > 0 && [net_loads [$term getNet]] > 1} {
      set target [output_net [lindex $chain 0]]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      if {$target ne "NULL" && $target ne [$term getNet] && ![dict exists $found $name]} {
        dict set found $name [list $term $target]
        puts "hold branches: $name moved ahead of [llength $chain] buffers onto [$target getName]\
          (setup slack [format %.1f [get_property $end slack]] ps)"
      }
    }
    set chain {}
  }
}
set moves [dict values $found]
