set level $::env(FLOORPLAN_LEVEL)
set failures 0

proc result {ok item text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc some {names {count 5}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return [join $shown ", "]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# flow settings, as make reads them from the level's config.mk
set settings [dict create]
set config [open $::env(FLOORPLAN_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    error "the flow's config.mk sets no $key"
  }
  return [dict get $settings $key]
}

# the placed design
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
if {[info exists ::env(FLOORPLAN_DAMAGE)]} {
  puts "damage: $::env(FLOORPLAN_DAMAGE)"
  source $::env(FLOORPLAN_DAMAGE)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# synchronizer stages of the RTL, from the elaborated wrappers ecte_sync and ecte_reset_sync
set sync_prefixes {}
set sync_file [open $::env(FLOORPLAN_SYNCHRONIZERS)]
foreach line [split [read $sync_file] \n] {
  if {[regexp {\$driver\$(.*)\.stage(\[[0-9]+\])?$} [string trim $line] -> prefix]} {
    lappend sync_prefixes $prefix
  }
}
close $sync_file
set sync_prefixes [lsort -unique $sync_prefixes]
if {[llength $sync_prefixes] == 0} {
  error "no synchronizer in $::env(FLOORPLAN_SYNCHRONIZERS)"
}

proc synchronizer_of {name} {
  global sync_prefixes
  foreach prefix $sync_prefixes {
    if {[string first "$prefix.stage" $name] == 0} {
      return $prefix
    }
  }
  return ""
}

proc first_stage {name} {
  set prefix [synchronizer_of $name]
  return [expr {$prefix ne "" && [regexp {^\.stage\[0\]([\[$]|$)} [string range $name [string length $prefix] end]]}]
}

# cell classes
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "ecte_rail"} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

proc area {inst} {
  set box [$inst getBBox]
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# utilization of the partition: standard cells, taps included, over the core less the SRAMs
if {$level eq "ecte_rail"} {
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
  set sram_area 0.0
  foreach inst $srams {
    set sram_area [expr {$sram_area + [area $inst]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cell_area / ($core_area - $sram_area)}]
  result [expr {$utilization >= 0.62}] utilization [format "%.1f%% of the core less the SRAMs (%.1f um2 of cells in %.1f um2), at least 62%%; %.1f%% of the rows" \
    [expr {100 * $utilization}] $cell_area [expr {$core_area - $sram_area}] [expr {100 * $cell_area / $row_area}]]
}

# channels between the partitions of each row
if {$level eq "ecte_top"} {
  set rows [dict create]
  foreach inst $partitions {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set gaps {}
  set bad {}
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend gaps [format %.2f $gap]
      if {$gap <= 0.0 || $gap > 12.0} {
        lappend bad "[plain [$west getName]] to [plain [$east getName]] [format %.2f $gap] um"
      }
    }
  }
  result [expr {[llength $partitions] == 8 && [dict size $rows] == 2 && [llength $bad] == 0}] channels \
    "[llength $partitions] partitions in [dict size $rows] rows, channels [join $gaps { }] um (at most 12)[expr {[llength $bad] ? ": [some $bad]" : ""}]"

  # rails 0-3 north and 4-7 south, column k holding rails k and 4+k, each rail edge facing the die edge
  set bad {}
  for {set rail 0} {$rail < 8} {incr rail} {
    set inst [$block findInst u_rail$rail]
    if {$inst eq "NULL"} {
      lappend bad "no u_rail$rail"
      continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    if {$north != ($rail < 4)} {
      lappend bad "u_rail$rail is in the [expr {$north ? "north" : "south"}] row"
    }
    set pin [[$inst findITerm {rail_rx_data[0]}] getBBox]
    set rail_up [expr {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]}]
    if {$rail_up != $north} {
      lappend bad "u_rail$rail has its rail edge toward the spine"
    }
    set partner [$block findInst u_rail[expr {($rail + 4) % 8}]]
    if {$partner ne "NULL" && [[$partner getBBox] xMin] != [$box xMin]} {
      lappend bad "u_rail$rail and its column partner do not line up"
    }
  }
  result [expr {[llength $bad] == 0}] partitions "rows, columns and rail edges[expr {[llength $bad] ? ": [some $bad]" : " as planned"}]"
}

# keep-outs: no cell in the halo that the flow gives each SRAM
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set cell_boxes [lmap inst $cells {
  set cell [$inst getBBox]
  list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $inst
}]
set bad {}
set overlaps {}
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cell_boxes {
    lassign $cell cx0 cy0 cx1 cy1 inst
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
      lappend bad "[plain [$inst getName]] by [plain [$sram getName]]"
    }
  }
  foreach other [concat $srams $partitions] {
    if {$other ne $sram} {
      set them [$other getBBox]
      if {[$them xMax] > [$box xMin] && [$them xMin] < [$box xMax] && [$them yMax] > [$box yMin] && [$them yMin] < [$box yMax]} {
        lappend overlaps "[plain [$sram getName]] and [plain [$other getName]]"
      }
    }
  }
}
result [expr {[llength $srams] > 0 && [llength $bad] == 0 && [llength $overlaps] == 0 && $halo_x > 0 && $halo_y > 0}] keepouts \
  [format "%d SRAMs with halos of %.2f x %.2f um, %d cells inside them, %d overlaps%s" [llength $srams] \
  [um $halo_x] [um $halo_y] [llength $bad] [llength $overlaps] [expr {[llength $bad] + [llength $overlaps] ? ": [some [concat $overlaps $bad]]" : ""}]]

# macro orientation: the side of each SRAM's signal pins, and what lies across from them
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc facing {inst side others} {
  set box [$inst getBBox]
  set best ""
  set distance ""
  foreach other $others {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$them yMax] <= [$box yMin] || [$them yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$side eq "east" ? [$them xMin] - [$box xMax] : [$box xMin] - [$them xMax]}]
    if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
      set best $other
      set distance $gap
    }
  }
  return [list $best $distance]
}

set sides [dict create]
foreach sram $srams {
  dict set sides $sram [pin_side $sram]
}
set pairs 0
set unpaired {}
set blocked {}
foreach sram $srams {
  set side [dict get $sides $sram]
  lassign [facing $sram $side [concat $srams $partitions]] other gap
  set box [$sram getBBox]
  if {$other eq ""} {
    set gap [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  }
  set mutual [expr {$other ne "" && [lsearch $srams $other] >= 0
    && [dict get $sides $other] eq [expr {$side eq "east" ? "west" : "east"}]
    && [lindex [facing $other [dict get $sides $other] $srams] 0] eq $sram
    && [[$other getBBox] yMax] > [$box yMin] && [[$other getBBox] yMin] < [$box yMax]}]
  if {$mutual} {
    incr pairs
  } else {
    lappend unpaired [plain [$sram getName]]
  }
  if {[um $gap] < 2.0} {
    lappend blocked [format "%s faces %s at %.2f um" [plain [$sram getName]] [expr {$other eq "" ? "the core edge" : [plain [$other getName]]}] [um $gap]]
  }
}
if {$level eq "ecte_rail"} {
  set band_bottom [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMin}]]
  set band_top [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMax}]]
  result [expr {[llength $unpaired] == 0 && [llength $blocked] == 0 && $band_bottom < $band_top}] orientation \
    [format "%d of %d SRAMs in face-to-face pairs, %s%s" $pairs [llength $srams] \
    [expr {$band_bottom < $band_top ? "in one band" : "not in one band"}] \
    [expr {[llength $unpaired] + [llength $blocked] ? ": [some [concat $blocked $unpaired]]" : ""}]]
} else {
  result [expr {[llength $blocked] == 0}] orientation \
    [format "%d of %d SRAMs in face-to-face pairs, every pin edge faces a channel or logic%s" $pairs [llength $srams] \
    [expr {[llength $blocked] ? ": [some $blocked]" : ""}]]
}

# pin sides
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {edge value} [list bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}] \
      left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}]] {
    if {$value == 0} {
      return $edge
    }
  }
  return inside
}

set expected [dict create]
if {$level eq "ecte_rail"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rail_} $name]} {
      dict set expected $name top
    } elseif {[regexp {^(arr_|cmd_|dec_|enc_|ctl_rx_enable|ctl_full|core_clk|core_rst_n)} $name]} {
      dict set expected $name bottom
    }
  }
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rail_[a-z_]+\[([0-9]+)\]$} $name -> bit]} {
      set rail [expr {[string match *_data* $name] ? $bit / 256 : ([string match *_bytes* $name] ? $bit / 6 : $bit)}]
      dict set expected $name [expr {$rail < 4 ? "top" : "bottom"}]
    } elseif {[regexp {^(dma_|axil_|cfg_clk_out|core_clk|core_rst_n)} $name]} {
      dict set expected $name left
    }
  }
}
set bad {}
dict for {name edge} $expected {
  set found [pin_edge [$block findBTerm $name]]
  if {$found ne $edge} {
    lappend bad "$name on $found, not $edge"
  }
}
result [expr {[dict size $expected] > 0 && [llength $bad] == 0}] pin_sides \
  "[dict size $expected] interface pins by their edge[expr {[llength $bad] ? ": [llength $bad] misplaced, [some $bad]" : ""}]"

# routing layers: the flow's limit, and every signal pin below it; in the partition the supplies too
set top_layer [expr {$level eq "ecte_rail" ? "M6" : "M7"}]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set bad {}
set max_layer [setting MAX_ROUTING_LAYER]
if {[$tech findLayer $max_layer] eq "NULL" || [[$tech findLayer $max_layer] getRoutingLevel] > $limit} {
  lappend bad "MAX_ROUTING_LAYER is $max_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && $level ne "ecte_rail"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [expr {$level eq "ecte_rail" ? [$block getNets] : {}}] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend bad "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
if {$level eq "ecte_rail"} {
  set band ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= [$die yMin] && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set band [um [$box yMax]]
    }
  }
  if {$band eq "" || $band < [um [$die dy]] / 3.0 - 0.01} {
    lappend bad "M6 is not kept free over the third nearest the spine"
  }
}
result [expr {[llength $bad] == 0}] layers "signals[expr {$level eq "ecte_rail" ? " and supplies" : ""}] up to $top_layer[expr {$level eq "ecte_rail" ? ", M6 kept free in the spine third" : ""}][expr {[llength $bad] ? ": [some $bad]" : ""}]"

# asynchronous clears and sets: only the synchronizer stages have them
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

set flops {}
set async_bad {}
set sync_plain {}
set async_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^ICG} [$master getName]]} {
    continue
  }
  lappend flops $inst
  set async 0
  foreach pin {RESETN SETN RESET SET CLR PRE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![tied [$iterm getNet]]} {
      set async 1
    }
  }
  set name [plain [$inst getName]]
  set in_sync [expr {[synchronizer_of $name] ne ""}]
  incr async_count $async
  if {$async && !$in_sync} {
    lappend async_bad $name
  }
  if {!$async && $in_sync} {
    lappend sync_plain $name
  }
}
result [expr {[llength $async_bad] == 0 && [llength $sync_plain] == 0 && $async_count > 0}] async_clear \
  [format "%d flops with an asynchronous clear or set, %d synchronizers in the RTL%s" \
  $async_count [llength $sync_prefixes] [expr {[llength $async_bad] + [llength $sync_plain] ?
    ": [llength $async_bad] outside a synchronizer ([some $async_bad]), [llength $sync_plain] stages without one ([some $sync_plain])" : ""}]]

# clock domains: a clock port, and any clock gate on the way whose test enable is not scan_en, which divides
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $input eq "NULL"} {
      return [list cell $inst]
    }
    set net [$input getNet]
  }
  return [list none ""]
}

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [through_buffers $net] kind found
    if {$kind eq "port"} {
      return [join [concat [list $found] $gates] /]
    }
    if {$kind ne "cell" || ![regexp {^ICG} [[$found getMaster] getName]]} {
      return "unclocked"
    }
    lassign [through_buffers [[$found findITerm SE] getNet]] enable_kind enable
    if {$enable ne "scan_en"} {
      set gates [linsert $gates 0 [plain [$found getName]]]
    }
    set net [[$found findITerm CLK] getNet]
  }
  return "unclocked"
}

# scan chains, traced from each scan_in port through buffers and SI pins to its scan_out port
proc scan_step {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend next [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach step [scan_step $out] {
          lappend next $step
        }
      }
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend next [list macro $inst $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend next [list port [$bterm getName]]
    }
  }
  return $next
}

if {$level eq "ecte_rail"} {
  set chain_clocks {core_clk rail_rx_clk rail_tx_clk}
} else {
  set chain_clocks {core_clk cfg_clk}
}
set flow_clocks [setting SCAN_CHAIN_CLOCKS]
result [expr {$flow_clocks eq $chain_clocks}] chain_clocks "the flow stitches chains on '$flow_clocks', planned '$chain_clocks'"

set on_chain [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops_on {}
  set end ""
  set problem ""
  while {$net ne "NULL" && $problem eq ""} {
    set steps [scan_step $net]
    if {[llength $steps] != 1} {
      set problem "[llength $steps] scan loads on [plain [$net getName]]"
      break
    }
    lassign [lindex $steps 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    if {$kind ne "flop"} {
      set problem "the chain enters [plain [$what getName]]"
      break
    }
    if {[dict exists $on_chain $what]} {
      set problem "the chain loops at [plain [$what getName]]"
      break
    }
    dict set on_chain $what $chain
    lappend flops_on $what
    set net [[$what findITerm QN] getNet]
  }
  set domains [lsort -unique [lmap inst $flops_on {domain_of $inst}]]
  set want [expr {$level eq "ecte_top" && $chain == 1 ? "core_clk/u_clock_reset.*" : [lindex $chain_clocks $chain]}]
  set firsts [lmap inst $flops_on {expr {[first_stage [plain [$inst getName]]] ? [plain [$inst getName]] : [continue]}}]
  set last [expr {[llength $flops_on] ? [plain [[lindex $flops_on end] getName]] : ""}]
  set ok [expr {$problem eq "" && $end eq "scan_out\[$chain\]" && [llength $flops_on] > 0
    && [llength $domains] == 1 && [string match $want [lindex $domains 0]] && [llength $firsts] == 0}]
  result $ok chain/$chain [format "%d flops from scan_in\[%d\] to %s, clocked by %s%s%s" [llength $flops_on] $chain \
    [expr {$end eq "" ? "no port" : $end}] [join $domains ", "] \
    [expr {$problem eq "" ? "" : ", $problem"}] [expr {[llength $firsts] ? ", synchronizer first stages on it: [some $firsts]" : ", ending on $last"}]]
}

# every scan flop is on a chain
set loose {}
foreach inst $flops {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    lappend loose [plain [$inst getName]]
  }
}
result [expr {[llength $loose] == 0}] chain/all "[dict size $on_chain] scan flops on chains, [llength $loose] left off[expr {[llength $loose] ? ": [some $loose]" : ""}]"

# the partitions' chains pass through the top between their own ports
if {$level eq "ecte_top"} {
  set bad {}
  for {set rail 0} {$rail < 8} {incr rail} {
    for {set chain 0} {$chain < 3} {incr chain} {
      set top_chain [expr {2 + 3 * $rail + $chain}]
      set steps [scan_step [[$block findBTerm "scan_in\[$top_chain\]"] getNet]]
      if {$steps ne [list [list macro [$block findInst u_rail$rail] "scan_in\[$chain\]"]]} {
        lappend bad "scan_in\[$top_chain\]"
      }
      set out [[[$block findInst u_rail$rail] findITerm "scan_out\[$chain\]"] getNet]
      if {[scan_step $out] ne [list [list port "scan_out\[$top_chain\]"]]} {
        lappend bad "scan_out\[$top_chain\]"
      }
    }
  }
  result [expr {[llength $bad] == 0}] chain/partitions "24 partition chains wired from port to port[expr {[llength $bad] ? ": [some $bad]" : ""}]"
}

puts "FLOORPLAN [expr {$failures ? "FAIL" : "PASS"}] $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
