source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latencies "tree as built"

proc sta_pin {iterm} {
  return [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc clock_source_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set block [ord::get_db_block]
  if {[get_property $source is_port]} {
    return [[$block findBTerm [get_full_name $source]] getNet]
  }
  set name [get_full_name $source]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  return [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
}

# nets of a clock's tree that no gate follows, from its source through buffers alone, branches and trunks left out
proc ungated_nets {clock} {
  set nets [list [clock_source_net $clock]]
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && ![regexp {^(partition_clock|rail_clock|sram_clock)} [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc mean_pin_latency {pins clock corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set latency [clock_pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "no clock arrival of $clock at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# root delay
# Buffers between a clock's source and its tree make up what the tree lacks of its insertion target. They
# are shared by every register of the clock, so they add no skew. The configuration clock's are placed after
# its gate, so that they follow the core clock's.
proc pad_root {clock target master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [clock_source_net $clock]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pins [register_clock_pins $clock]
  set stride [expr {max(1, [llength $pins] / 200)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend sample [lindex $pins $index]
  }
  set mean [lindex [register_latency $clock slow] 1]
  set sample_latency [mean_pin_latency $sample $clock slow]
  set step 0.0
  set added 0
  while {$mean + $step / 2 < $target && $added < 40} {
    set buffer [insert_buffer -buffer_cell $master -net [clock_source_net $clock] -buffer_name ${clock}_delay \
      -net_name ${clock}_delay -location $location]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
    set latency [mean_pin_latency $sample $clock slow]
    set step [expr {$latency - $sample_latency}]
    set mean [expr {$mean + $step}]
    set sample_latency $latency
  }
  puts [format "%s: %d delay buffers at the root, about %.1f ps of register latency at the slow corner, target %.1f ps" \
    $clock $added $mean $target]
}

# branch buffer
# A group of macro clock pins gets one buffer beside it, legalized at once and then held in place, so that
# the repairs after the tree leave its wires as they were timed. It is fed from the tap of the clock's
# ungated tree that brings the pins nearest their target latency at the slow corner.
proc hang_on_tree {iterms clock target master name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set nearest [lindex [lsort -real -index 4 [clock_taps $clock $x $y]] 0]
  foreach iterm $iterms {
    $iterm connect [lindex $nearest 0]
  }
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  set branch [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set branch_inst [$block findInst [get_full_name $branch]]
  detailed_placement
  $branch_inst setPlacementStatus FIRM
  tune_branch $branch_inst $pins $clock $target
  return [list $branch_inst $pins $clock $target]
}

# each tap of the clock's ungated tree: net, latency at the slow corner, location and distance from x y,
# only those within 150 um if there are six or more of them
proc clock_taps {clock x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  foreach net [ungated_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    lappend taps [list $net [clock_pin_latency [sta_pin $driver] $clock slow] $tap_x $tap_y $distance]
  }
  set near [lmap tap $taps {expr {[lindex $tap 4] <= 150.0 ? $tap : [continue]}}]
  if {[llength $near] >= 6} {
    return $near
  }
  return $taps
}

# The first guess goes by each tap's own latency and the branch's delay from its present tap; the six
# likeliest taps are then timed.
proc tune_branch {branch_inst pins clock target} {
  $branch_inst setDoNotTouch 0
  lassign [$branch_inst getLocation] x y
  set input [lindex [lmap iterm [$branch_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set taps [clock_taps $clock $x $y]
  estimate_parasitics -placement
  set present [clock_pin_latency [sta_pin [[$input getNet] getFirstOutput]] $clock slow]
  set guess [expr {[mean_pin_latency $pins $clock slow] - $present}]

  set ranked [lsort -real -index 0 [lmap tap $taps {
    list [expr {abs([lindex $tap 1] + $guess - $target) + 0.1 * [lindex $tap 4]}] {*}$tap
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 5] {
    lassign $candidate score net latency tap_x tap_y distance
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([mean_pin_latency $pins $clock slow] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  lassign $best error net
  $input disconnect
  $input connect $net
  $branch_inst setDoNotTouch 1
  puts [format "%s: %d pins of %s from %s, %.1f ps off the target of %.1f ps" \
    [$branch_inst getName] [llength $pins] $clock [$net getName] $error $target]
}

pad_root core_clk $::env(CORE_CLOCK_LATENCY) $::env(CLOCK_DELAY_BUFFER)
pad_root cfg_clk $::env(CFG_CLOCK_LATENCY) $::env(CLOCK_DELAY_BUFFER)
estimate_parasitics -placement

# macro clock pins, taken off their nets before the tree
set branch_master $::env(SRAM_CLOCK_BUFFER)
set partition_pins [dict create]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[[$inst getMaster] getName] eq "ecte_rail"} {
    dict lappend partition_pins $clock $iterm
  } else {
    dict lappend sram_pins $clock $iterm
  }
}

# partition clocks
# Each partition's core clock pin gets a trunk of its own from the port: repeaters every 100 um, then
# delay buffers beside the pin until the pin is due at the top's register latency less the partition's own
# tree, so that registers on both sides of the spine ports see the same insertion. The trunks leave the
# register tree unloaded. Each rail clock reaches its partition through one buffer beside the pin.
proc outside_partition {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - 3 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 3 * $dbu}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# A trunk runs from a root net to its pins through repeaters every 100 um, the first beside the root so
# that trunks sharing a root load it with a short wire each. Delay buffers beside the pins then pad it to
# its target, once every trunk on the root stands.
proc build_trunk {iterms root_net end_location repeater name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$root_net getFirstOutput] getAvgXY] found root_x root_y
  set start_x [expr {double($root_x) / $dbu}]
  set start_y [expr {double($root_y) / $dbu}]
  lassign $end_location end_x end_y

  foreach iterm $iterms {
    if {[$iterm getNet] ne $root_net} {
      $iterm connect $root_net
    }
  }
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  set branch [$block findInst [get_full_name [insert_buffer -buffer_cell $repeater -load_pins $pins \
    -buffer_name $name -net_name $name -location $end_location]]]
  set added [list $branch]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set steps [expr {int(ceil($length / 100.0))}]
  set load $branch
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set location [list [expr {$end_x + ($start_x - $end_x) * $fraction}] [expr {$end_y + ($start_y - $end_y) * $fraction}]]
    set load [$block findInst [get_full_name [insert_buffer -buffer_cell $repeater \
      -load_pins [list [sta_pin [input_of $load]]] -buffer_name ${name}_repeater -net_name ${name}_repeater \
      -location $location]]]
    lappend added $load
  }
  foreach inst [lrange $added 1 end] {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
  return [list $branch $pins $steps $length]
}

proc pad_trunk {trunk clock target padding name} {
  set block [ord::get_db_block]
  lassign $trunk branch pins steps length
  lassign [$branch getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set latency [mean_pin_latency $pins $clock slow]
  set step_delay 0.0
  set padded 0
  while {$latency + $step_delay / 2 < $target && $padded < 40} {
    set buffer [insert_buffer -buffer_cell $padding -load_pins [list [sta_pin [input_of $branch]]] \
      -buffer_name ${name}_delay -net_name ${name}_delay -location $location]
    set_dont_touch $buffer
    incr padded
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_pin_latency $pins $clock slow]
    set step_delay [expr {$latency - $previous}]
  }
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$branch getName]]]
  puts [format "%s trunk to %s: %d repeaters over %.0f um, %d delay buffers, %.1f ps at the slow corner, target %.1f ps" \
    $clock [get_full_name [lindex $pins 0]] $steps $length $padded $latency $target]
}

set partition_latency [dict create {*}$::env(PARTITION_CLOCK_LATENCY)]
set core_mean [lindex [register_latency core_clk slow] 1]
set partition_target [expr {$core_mean - [dict get $partition_latency core_clk/slow]}]

# the trunks share one buffer at the port, so that their wires do not load the port's own driver
set port_net [clock_source_net core_clk]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set root_location [list [expr {double(max([$core xMin], min([$core xMax], $port_x))) / $dbu}] \
  [expr {double(max([$core yMin], min([$core yMax], $port_y))) / $dbu}]]
set trunk_pins [dict get $partition_pins core_clk]
foreach iterm $trunk_pins {
  $iterm connect $port_net
}
set trunk_root [insert_buffer -buffer_cell $branch_master -load_pins [lmap iterm $trunk_pins {sta_pin $iterm}] \
  -buffer_name partition_clock_root -net_name partition_clock_root -location $root_location]
set_dont_touch $trunk_root
set root_net [[$block findInst [get_full_name $trunk_root]] findITerm Y]
set root_net [$root_net getNet]
set trunks {}
foreach iterm $trunk_pins {
  lappend trunks [build_trunk [list $iterm] $root_net [outside_partition $iterm] $branch_master partition_clock]
}
estimate_parasitics -placement
foreach trunk $trunks {
  pad_trunk $trunk core_clk $partition_target $::env(CLOCK_DELAY_BUFFER) partition_clock
}
dict for {clock iterms} $partition_pins {
  if {$clock eq "core_clk"} {
    continue
  }
  foreach iterm $iterms {
    $iterm connect [clock_source_net $clock]
    set buffer [insert_buffer -buffer_cell $branch_master -load_pins [list [sta_pin $iterm]] \
      -buffer_name rail_clock -net_name rail_clock -location [outside_partition $iterm]]
    set_dont_touch $buffer
  }
}
estimate_parasitics -placement

# SRAM clock branches
# SRAM clock pins within 6 um of each other share a branch, due the scheduled lead ahead of their clock's
# registers. The lead gives the SRAM inputs their hold time without delay cells. The coefficient RAMs'
# write clocks lie at the far end from the configuration registers' tree, so they get a trunk of their
# own from the clock gate, which arrives as early as its length allows.
set lead $::env(SRAM_CLOCK_LEAD)
set branches {}
set register_means [dict create core_clk $core_mean cfg_clk [lindex [register_latency cfg_clk slow] 1]]
dict for {clock iterms} $sram_pins {
  set target [expr {[dict get $register_means $clock] - $lead}]
  set remaining $iterms
  while {[llength $remaining] > 0} {
    set group [list [lindex $remaining 0]]
    set remaining [lrange $remaining 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set others {}
      foreach iterm $remaining {
        lassign [$iterm getAvgXY] found x y
        set close 0
        foreach member $group {
          lassign [$member getAvgXY] found member_x member_y
          if {abs($x - $member_x) + abs($y - $member_y) <= 6 * $dbu} {
            set close 1
            break
          }
        }
        if {$close} {
          lappend group $iterm
          set grown 1
        } else {
          lappend others $iterm
        }
      }
      set remaining $others
    }
    if {$clock eq "cfg_clk"} {
      set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
      set centroid [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}] \
        [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]]
      set trunk [build_trunk $group [clock_source_net cfg_clk] $centroid $branch_master sram_clock]
      estimate_parasitics -placement
      pad_trunk $trunk cfg_clk $target $::env(CLOCK_DELAY_BUFFER) sram_clock
    } else {
      lappend branches [hang_on_tree $group $clock $target $branch_master sram_clock]
    }
  }
}

# Each branch loads its tap and moves the registers and branches hung before it, so every branch is
# tuned again once all of them stand, against the registers' mean as it then is.
foreach clock [lsort -unique [lmap branch $branches {lindex $branch 2}]] {
  dict set register_means $clock [lindex [register_latency $clock slow] 1]
}
foreach branch $branches {
  lassign $branch branch_inst pins clock
  tune_branch $branch_inst $pins $clock [expr {[dict get $register_means $clock] - $lead}]
}
estimate_parasitics -placement
report_clock_latencies "tree with the macro clock pins"

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again. This set leaves scan_en free, so the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(ECTE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "timing after the tree, before repair"
report_checks -path_delay max -scene slow -group_path_count 1 -format end
report_checks -path_delay min -scene fast -group_path_count 1 -format end
report_checks -path_delay min -scene fast -group_path_count 1 -digits 1

# the tree before repair, kept to compare the clock paths with those after it
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
set probe_pin [sta_pin [[$block findInst {u_stripe_buffer.gen_ram[23].u_ram.u_ram}] findITerm {wdata_in[0]}]]
report_checks -to $probe_pin -path_delay min -scene fast -format full_clock_expanded -digits 1

# setup, then hold at every corner with the margin that sign-off's own extraction needs
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -to $probe_pin -path_delay min -scene fast -format full_clock_expanded -digits 1

report_stage_timing "timing after repair"
report_clock_latencies "tree after repair"
report_cell_shares "cells after repair"
