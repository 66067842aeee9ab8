source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

# the flow sources this inside a procedure, and the procedures below share these
global clock_sources cell_clock

# clock of a sequential cell, traced back through buffers and gates to a port or a generated clock
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [string map {\\ {}} [get_full_name $source]] [get_full_name $clock]
  }
}

proc clock_of {inst} {
  global clock_sources
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      return [expr {[dict exists $clock_sources $name] ? [dict get $clock_sources $name] : ""}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[dict exists $clock_sources $pin]} {
      return [dict get $clock_sources $pin]
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# net after the port buffer, if the port has one
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq [[[ord::get_db] findMaster $::env(SCAN_BUFFER)] getName]
        || [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# drop the constant that the RTL gives an output port, with the cells that only served it
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] <= 1} {
        remove_drivers $input_net
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
}

# domains of all sequential cells
set cell_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set cell_clock [$inst getName] [clock_of $inst]
  }
}

# the register that drives a data pin straight or through buffers and inverters
proc data_source {inst} {
  global cell_clock
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $cell_clock [$driver getName]]} {
      return [$driver getName]
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# a scan cell that samples another clock's register is a synchronizer's first stage: keep it plain
set restored 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_scan_cell $master_name]} {
    continue
  }
  set own [dict get $cell_clock [$inst getName]]
  set source [data_source $inst]
  if {$source eq "" || [dict get $cell_clock $source] eq $own} {
    continue
  }
  regsub {^SDF([HL])(x[0-9]+)_} $master_name {DFF\1QN\2_} plain
  set name [$inst getName]
  set connections [list CLK [[$inst findITerm CLK] getNet] D [[$inst findITerm D] getNet] QN [[$inst findITerm QN] getNet]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $plain] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr restored
  puts "scan stitch: $name samples $source of [dict get $cell_clock $source], kept off the chains"
}

# chains in serpentine order through bands of about the best height for the flop density
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain clock scan_in scan_out flops (each cell stores SI and drives QN, so every stage inverts)"
set chain_lines {}
set scan_enable [port_net scan_en]
set index 0
set unchained 0
foreach clock_name $::env(SCAN_CHAIN_CLOCKS) {
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_scan_cell [[$inst getMaster] getName]] && [dict get $cell_clock [$inst getName]] eq $clock_name} {
      lassign [$inst getLocation] x y
      lappend cells [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 920 "scan chain $index: no scan cells on $clock_name"
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(0.54, sqrt(3.0 * $area / [llength $cells]))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set row [expr {int(($y - $y0) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lmap cell [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $cell 2}]

  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst QN]
  }
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_drivers $scan_out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $chain_file "$index $clock_name scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach inst $order {
    lappend chain_lines "$index [$inst getName]"
  }
  puts [format "scan stitch: chain %d on %s, %d cells, bands of %.2f um" $index $clock_name [llength $order] $band]
  incr index
}
foreach inst [$block getInsts] {
  if {[is_scan_cell [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq "NULL"} {
    incr unchained
    puts "scan stitch: [$inst getName] on '[dict get $cell_clock [$inst getName]]' is on no chain"
  }
}
puts $chain_file "# chain instance, from scan_in to scan_out"
puts $chain_file [join $chain_lines \n]
close $chain_file
if {$unchained > 0} {
  utl::error FLW 921 "$unchained scan cells on no chain"
}
puts "scan stitch: $index chains, $restored synchronizer stages kept plain"
