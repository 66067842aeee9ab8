# Registers at the top's ports, and registers that only pass a word on, are pinned before placement.
# A register that takes a port, straight or through an enable multiplexer, or drives one, sits beside that
# port, since the port's budget leaves it less than half the cycle. A chain of registers that only copy
# each other lies between fixed pins far apart, such as an SRAM output and a partition pin across the spine.
# Wire length alone does not care where along the way they stand, and the placer bunches them at one end,
# so they are pinned at even steps between the two ends. The step after an SRAM is half as long, since the
# SRAM's read takes a third of the cycle.
# the flow sources this inside a procedure, and the procedures below share these
global core dbu inward partition_boxes sram_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set least_span 60.0
set inward 3.0

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"}]
}

proc is_sram {inst} {
  return [string match fake* [[$inst getMaster] getName]]
}

proc pin {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# the register or other cell behind a net, through buffers and inverters
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      return $driver
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# the loads of a net, through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {![is_register $inst] && ![[$inst getMaster] isBlock] && [llength $inputs] == 1 \
            && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next [[lindex $outputs 0] getNet]
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    set nets $next
  }
  return $loads
}

# a point just inside the core, near a fixed pin
proc beside {x y} {
  global core dbu inward
  set step [expr {round($inward * $dbu)}]
  return [list [expr {max([$core xMin] + $step, min([$core xMax] - $step, $x))}] \
    [expr {max([$core yMin] + $step, min([$core yMax] - $step, $y))}]]
}

proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return [expr {$found ? [list $x $y] : ""}]
}

# input ports that reach a net through at most two cells, such as an enable or select multiplexer
proc ports_behind {net} {
  set ports {}
  set nets [list $net]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && $bterm ni $ports} {
          lappend ports $bterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $ports
}

# port registers, beside the port that they take or drive
set at_ports 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set place ""
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match *dbBTerm* $source]} {
    set place [pin_location $source]
  }
  if {$place eq ""} {
    set ports [ports_behind [[$inst findITerm D] getNet]]
    if {[llength $ports] >= 1 && [llength $ports] <= 4} {
      set xs [lmap port $ports {lindex [pin_location $port] 0}]
      set ys [lmap port $ports {lindex [pin_location $port] 1}]
      set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set output [$inst findITerm QN]
  if {$place eq "" && [$output getNet] ne "NULL"} {
    set loads [loads_through_buffers [$output getNet]]
    if {[llength $loads] == 1 && [string match *dbBTerm* [lindex $loads 0]]} {
      set place [pin_location [lindex $loads 0]]
    }
  }
  if {$place ne ""} {
    pin $inst {*}[beside {*}$place]
    incr at_ports
  }
}

# centre of the fixed pins, and of the pinned registers, that a net reaches through logic; and whether an
# SRAM is among them
proc fixed_anchor {start forward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [list $start]
  set seen [dict create]
  set xs {}
  set ys {}
  set sram 0
  for {set level 0} {$level < 12 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
            set sram [expr {$sram || [is_sram $inst]}]
          }
          continue
        }
        if {[is_register $inst]} {
          if {[$inst getPlacementStatus] eq "FIRM"} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}] \
    [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}] $sram]
}

# the top's own blocks where the floorplan puts them, before the chains that end at them
source $::env(FLOW_SCRIPTS)/ecte_top_clusters.tcl

# links from a register to the one unpinned register that copies it
set previous [dict create]
set next [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match *dbITerm* $source] && [is_register [$source getInst]] \
      && [[$source getInst] getPlacementStatus] ne "FIRM"} {
    dict lappend next [$source getInst] $inst
    dict set previous $inst [$source getInst]
  }
}

# A chain whose straight line crosses an SRAM is left to the placer, such as the egress row FIFO between the
# spine and the port registers, which would land in the stripe buffer's pin channels. A register that would
# land on a partition moves to the nearest point clear of it, and its chain is left free if that is far.
set sram_boxes {}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {[is_sram $inst]} {
      lappend sram_boxes $corners
    } else {
      lappend partition_boxes $corners
    }
  }
}

proc inside {boxes x y margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $box
    }
  }
  return ""
}

proc clear_point {x y} {
  global partition_boxes sram_boxes
  set box [inside $partition_boxes $x $y 1.0]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best ""
  foreach candidate [list [list [expr {$x0 - 2.0}] $y] [list [expr {$x1 + 2.0}] $y] \
      [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]] {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= 30.0 && [inside $partition_boxes $cx $cy 1.0] eq "" && [inside $sram_boxes $cx $cy 1.0] eq "" \
        && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $cx $cy $distance]
    }
  }
  return [lrange $best 0 1]
}
set over_macros 0

# chains: each starts at an unpinned register that is not the only copy of another. The reset copies
# are left to the placer, which puts each among the registers that it clears, because a copy pinned
# halfway to the few pinned ones would stretch the reset net that it exists to shorten.
set pinned 0
set chains 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getPlacementStatus] eq "FIRM" || [regexp {^u_clock_reset\.\w+_rst_n\M} [$inst getName]]} {
    continue
  }
  if {[dict exists $previous $inst] && [llength [dict get $next [dict get $previous $inst]]] == 1} {
    continue
  }
  set chain [list $inst]
  while {[dict exists $next [lindex $chain end]] && [llength [dict get $next [lindex $chain end]]] == 1} {
    lappend chain [lindex [dict get $next [lindex $chain end]] 0]
  }
  set tail_net [[[lindex $chain end] findITerm QN] getNet]
  set head_net [[[lindex $chain 0] findITerm D] getNet]
  if {$tail_net eq "NULL" || $head_net eq "NULL"} {
    continue
  }
  set tail [fixed_anchor $tail_net 1]
  set head [fixed_anchor $head_net 0]
  if {$head eq "" || $tail eq ""} {
    continue
  }
  lassign $head x0 y0 after_sram
  lassign $tail x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $least_span} {
    continue
  }
  set first_step [expr {$after_sram ? 0.5 : 1.0}]
  set crosses 0
  for {set sample 1} {$sample < 20} {incr sample} {
    if {[inside $sram_boxes [expr {$x0 + ($x1 - $x0) * $sample / 20.0}] [expr {$y0 + ($y1 - $y0) * $sample / 20.0}] -2.0] ne ""} {
      set crosses 1
    }
  }
  set steps [expr {[llength $chain] + $first_step}]
  set points {}
  for {set index 0} {$index < [llength $chain] && !$crosses} {incr index} {
    set share [expr {($index + $first_step) / $steps}]
    set point [clear_point [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    if {$point eq ""} {
      set crosses 1
    }
    lappend points $point
  }
  if {$crosses} {
    incr over_macros
    continue
  }
  foreach register $chain point $points {
    lassign $point x y
    pin $register [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr pinned
  }
  incr chains
}
puts "pipeline spread: $at_ports port registers beside their ports, $pinned registers of $chains chains between them,\
  $over_macros chains across SRAMs or deep in partitions left to the placer"
