source $::env(FLOW_SCRIPTS)/ecte_rail_cts_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latencies "tree as built"

# nets of a clock's tree that no gate follows, from its port through buffers alone
proc ungated_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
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

proc sta_pin {iterm} {
  return [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

proc mean_pin_latency {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_latency $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# root delay
# Where a tree comes out shorter than its insertion target, buffers between the port and the tree's root
# make up the rest. They are shared by every register of the clock, so they add no skew.
set delay_master $::env(CLOCK_DELAY_BUFFER)
foreach {clock target} $::env(CLOCK_LATENCY_TARGETS) {
  set bterm [$block findBTerm [clock_port $clock]]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  set location [list [expr {double(max([$core xMin], min([$core xMax], $port_x))) / $dbu}] \
    [expr {double(max([$core yMin], min([$core yMax], $port_y))) / $dbu}]]
  set sample [lrange [register_clock_pins $clock] 0 49]
  set mean [lindex [register_latency $clock slow] 1]
  set sample_latency [mean_pin_latency $sample $clock slow]
  set step 0.0
  set added 0
  while {$mean + $step / 2 < $target && $added < 40} {
    set buffer [insert_buffer -buffer_cell $delay_master -net [$bterm getNet] -buffer_name ${clock}_delay \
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

# SRAM clock branches
# The clock pins of a face-to-face pair share its pin channel, and each pair gets a buffer for each clock
# above the channel. A trunk buffer for each clock feeds these, so that the long wires to the channels
# load the register tree with one pin alone. The trunk takes the net of the ungated tree (root delay
# included) where the pins come out the scheduled lead ahead of the registers' mean at the slow corner.
# The lead gives the SRAM inputs their hold time without delay cells, and the read data more of the cycle.
set lead $::env(SRAM_CLOCK_LEAD)
set branch_master $::env(SRAM_CLOCK_BUFFER)
set band_top [[odb::dbDoubleProperty_find $block ecte_band_top] getValue]
set pins_of_clock [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock
  dict lappend pins_of_clock $clock [[$block findInst $inst_name] findITerm $pin_name]
}
dict for {clock iterms} $pins_of_clock {
  set target [expr {[lindex [register_latency $clock slow] 1] - $lead}]
  set taps {}
  foreach net [ungated_nets [clock_port $clock]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend taps [list $net [clock_pin_latency [sta_pin $driver] $clock slow] {*}[[$driver getInst] getLocation]]
    }
  }

  # the first guess goes by the tap's own latency and two buffer stages; the first try then sets their
  # share, and the six likeliest taps are timed
  set guess 80.0
  set ranked [lsort -real -index 0 [lmap tap $taps {
    list [expr {abs([lindex $tap 1] + $guess - $target)}] {*}$tap
  }]]
  lassign [lindex $ranked 0] error net latency tap_x tap_y
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  set trunk [insert_buffer -buffer_cell $branch_master -load_pins $pins -buffer_name sram_clock_trunk \
    -net_name sram_clock_trunk -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]]

  set ordered [lsort -real -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set groups {}
  set group {}
  set last_x ""
  foreach item $ordered {
    lassign $item x iterm
    if {$last_x ne "" && $x - $last_x > 5 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last_x $x
  }
  lappend groups $group
  foreach group $groups {
    set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set branch [insert_buffer -buffer_cell $branch_master -load_pins [lmap iterm $group {sta_pin $iterm}] \
      -buffer_name sram_clock -net_name sram_clock -location [list $x [expr {$band_top + 0.27}]]]
    set_dont_touch $branch
  }

  set trunk_inst [$block findInst [get_full_name $trunk]]
  set input [lindex [lmap iterm [$trunk_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  estimate_parasitics -placement
  set guess [expr {[mean_pin_latency $pins $clock slow] - $latency}]
  set ranked [lsort -real -index 0 [lmap tap $taps {
    list [expr {abs([lindex $tap 1] + $guess - $target)}] {*}$tap
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 5] {
    lassign $candidate error net latency tap_x tap_y
    $input disconnect
    $input connect $net
    $trunk_inst setLocation $tap_x $tap_y
    estimate_parasitics -placement
    set error [expr {abs([mean_pin_latency $pins $clock slow] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $tap_x $tap_y]
    }
  }
  lassign $best error net tap_x tap_y
  $input disconnect
  $input connect $net
  $trunk_inst setLocation $tap_x $tap_y
  set_dont_touch $trunk
  puts [format "SRAM clock trunk %s: %d pins of %s in %d pairs from %s, %.1f ps off the target of %.1f ps" \
    [$trunk_inst getName] [llength $pins] $clock [llength $groups] [$net getName] $error $target]
}
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again. This set leaves scan_en free, so the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(ECTE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "timing after the tree, before repair"

# setup, then hold at every corner with the margin that sign-off's own extraction needs
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing "timing after repair"
report_clock_latencies "tree after repair"
report_cell_shares "cells after repair"
