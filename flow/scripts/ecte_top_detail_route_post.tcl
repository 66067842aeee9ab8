# The router ends a call once its count of violations stops falling, and a further call goes on from the
# wires that it left. Up to three further calls are made while the report still lists violations.
proc route_violations {} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

set calls 0
while {$calls < 3 && ([route_violations] > 0 || ![design_is_routed])} {
  puts "detailed routing left [route_violations] violations; call [expr {$calls + 2}]"
  detailed_route {*}$::all_args
  incr calls
}
puts "detailed routing: [route_violations] violations after [expr {$calls + 1}] calls"

# Violations that the calls leave sit at SRAM pins beside supply straps, where the wires around them do
# not move. Every signal net with a wire within 1 um of a violation is taken up and routed again from its
# guide, up to four times.
proc violation_windows {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set text [read $report]
  close $report
  set windows {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} $text] {
    lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  return $windows
}

proc overlaps {box windows} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

proc nets_near {windows} {
  set found {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || ![overlaps [$wire getBBox] $windows]} {
      continue
    }
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[overlaps [$shape getBox] $windows]} {
        lappend found $net
        break
      }
    }
    odb::delete_dbWireShapeItr $shapes
  }
  return $found
}

proc reroute_near_violations {} {
  set rounds 0
  while {$rounds < 4 && [route_violations] > 0} {
    set nets [nets_near [violation_windows 1.0]]
    puts "detailed routing left [route_violations] violations; [llength $nets] nets within 1 um of them are routed again"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$::all_args
    incr rounds
  }
  return $rounds
}

set rounds [reroute_near_violations]
if {$rounds > 0} {
  puts "detailed routing: [route_violations] violations after [expr {$calls + 1}] calls and $rounds rounds of rerouting"
}

# repair on extracted parasitics
# The tree's skew grows from the tree stage to the routed wires (87 ps at FF against 47 ps), so hold and
# setup are repaired again on the clean route, with each round routed and extracted anew, and with the
# margins that the tree stage's repair kept for sign-off's own extraction. CI's flow ends at the clean
# route and leaves this repair out (ROUTED_REPAIR = 0).
if {$::env(ROUTED_REPAIR) && [route_violations] == 0 && [design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_2_route_clean.odb

  source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl
  source $::env(ROUTED_EXTRACT_TCL)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_for_timing

  # port budgets against the routed tree
  # Each port budget counts from the register nearest the registers' mean clock arrival, chosen when the
  # constraints are read. Chosen at the tree stage on estimated wires, it can lie 10 ps off the routed
  # mean, so the constraints are read again on the extraction.
  set ::clock_tree_built 1
  read_sdc $::env(ECTE_FLOW_SDC)
  set_propagated_clock [all_clocks]

  source $::env(FLOW_SCRIPTS)/ecte_top_hold_branches.tcl
  if {[llength $moves] > 0} {
    global_route -start_incremental
    foreach move $moves {
      lassign $move term target
      set source [$term getNet]
      $term disconnect
      $term connect $target
      foreach net [list $source $target] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    reroute_near_violations
    puts "detailed routing: [route_violations] violations after the hold branches were moved"
    extract_for_timing
  }

  source $::env(ROUTED_REPAIR_TCL)
  puts "detailed routing: [route_violations] violations after the repair on the extracted route"
}
