set level $::env(SCAN_LEVEL)
set item [expr {[info exists ::env(SCAN_ITEM)] ? $::env(SCAN_ITEM) : "trace"}]
set failures 0

proc result {ok item text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# chains as the flow stitched them
proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^([0-9]+) (\S+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([0-9]+)$} $line -> chain clock in out length]} {
      dict set chains $chain [dict create clock $clock in $in out $out length $length cells {}]
    } elseif {[regexp {^([0-9]+) (\S+)$} $line -> chain cell] && [dict exists $chains $chain]} {
      dict with chains $chain {
        lappend cells [plain $cell]
      }
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  close $file
  if {[dict size $chains] == 0} {
    error "$path: no chain"
  }
  return $chains
}

set chains [read_chains $::env(SCAN_CHAINS)]

# partition chains, as traced at their own level
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_TRACE)]} {
  set file [open $::env(SCAN_BLOCK_TRACE)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+) ([0-9]+) ([0-9]+) ([01]) (PASS|FAIL)$} $line -> master chain length inverted status]} {
      error "$::env(SCAN_BLOCK_TRACE): unparsed line '$line'"
    }
    dict set block_chains $master $chain [dict create length $length inverted $inverted status $status]
  }
  close $file
}

# the placed level and its netlist
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# scan loads of a net through buffers and inverters, each with the inversions on the way
proc scan_loads {net inverted depth} {
  set loads {}
  if {$depth > 64} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend loads [list block $inst $index $inverted]
      }
    } elseif {$pin eq "SI" && [regexp {^SDF[HL]x} [$master getName]]} {
      lappend loads [list cell $inst "" $inverted]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName] -> kind]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [expr {[string match *INV $kind] ? !$inverted : $inverted}]
        lappend loads {*}[scan_loads [$output getNet] $flip [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend loads [list port "" $index $inverted]
    }
  }
  return $loads
}

# the cell's output that carries the chain, and whether it inverts what the cell stored from SI
proc scan_output {inst} {
  foreach {pin inverts} {QN 1 Q 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] $inverts]
    }
  }
  return [list NULL 0]
}

# every scan_in port of the level starts a chain
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] == 0} {
  error "$level has no scan_in port"
}

set trace_rows {}
set bench_rows {}
foreach index $ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverted 0
  set cells {}
  set path {}
  set end ""
  set problem ""
  set seen [dict create]
  while {$problem eq "" && $end eq ""} {
    if {$net eq "NULL"} {
      set problem "an open output after [llength $path] stages"
      break
    }
    set loads [scan_loads $net $inverted 0]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads on [plain [$net getName]] after [llength $path] stages"
      break
    }
    lassign [lindex $loads 0] kind inst pin inverted
    switch $kind {
      port {
        set end $pin
      }
      cell {
        if {[dict exists $seen $inst]} {
          set problem "a loop at [plain [$inst getName]]"
          break
        }
        dict set seen $inst 1
        incr length
        lappend cells [plain [$inst getName]]
        lappend path [plain [$inst getName]]
        lassign [scan_output $inst] net inverts
        set inverted [expr {$inverted ^ $inverts}]
      }
      block {
        set master [[$inst getMaster] getName]
        if {![dict exists $block_chains $master $pin]} {
          set problem "[plain [$inst getName]] ($master) has no traced chain $pin"
          break
        }
        set inner [dict get $block_chains $master $pin]
        if {[dict get $inner status] ne "PASS"} {
          set problem "chain $pin of $master failed its own trace"
          break
        }
        incr length [dict get $inner length]
        set inverted [expr {$inverted ^ [dict get $inner inverted]}]
        lappend path "[plain [$inst getName]]/chain$pin"
        set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
      }
    }
  }

  # expected length: the flow's own list, or the partition chain behind the port
  set listed ""
  set listed_cells {}
  set want_out $index
  if {[dict exists $chains $index]} {
    set listed [dict get $chains $index length]
    set listed_cells [dict get $chains $index cells]
    set want_out [dict get $chains $index out]
    set origin "listed"
    if {[dict get $chains $index in] != $index} {
      set problem "the list starts chain $index at scan_in\[[dict get $chains $index in]\]"
    }
  } elseif {[llength $path] == 1 && [string match */chain* [lindex $path 0]] && $problem eq ""} {
    set listed $length
    set origin "partition's"
  }

  set ok 0
  if {$problem ne ""} {
    set text "broken: $problem"
  } elseif {$end ne $want_out} {
    set text "reaches scan_out\[$end\], listed scan_out\[$want_out\]"
  } elseif {$listed eq ""} {
    set text "$length stages to scan_out\[$end\], on no list of chains"
  } elseif {$length != $listed} {
    set text "$length stages to scan_out\[$end\], $origin length $listed"
  } elseif {[llength $listed_cells] && $listed_cells ne $cells} {
    set position 0
    while {[lindex $listed_cells $position] eq [lindex $cells $position]} {
      incr position
    }
    set text "order differs from the list at stage [expr {$position + 1}] ([lindex $cells $position])"
  } else {
    set ok 1
    set text "$length stages to scan_out\[$end\], [expr {$inverted ? "inverting" : "not inverting"}]"
  }
  result $ok $item/$index "scan_in\[$index\]: $text"

  set expected [expr {$listed eq "" ? $length : $listed}]
  lappend trace_rows "$level $index $expected $inverted [expr {$ok ? "PASS" : "FAIL"}]"
  lappend bench_rows [list $index $want_out $expected $inverted $ok]
}

# a listed chain needs its port
foreach index [lsort -integer [dict keys $chains]] {
  if {$index ni $ports} {
    result 0 $item/$index "listed chain $index has no scan_in\[$index\] port"
  }
}

set file [open $::env(SCAN_TRACE) w]
puts $file "# level chain length inverted trace"
puts $file [join $trace_rows \n]
close $file

# chain table and the level's instance for the bench
set clock_ports {}
set set_ports {}
set scan_width 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  if {$bus eq "scan_in"} {
    incr scan_width
  }
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  if {[$bterm getSigType] eq "CLOCK" || [regexp {_clk$} $bus]} {
    dict set clock_ports $bus [expr {[dict exists $clock_ports $bus] ? [dict get $clock_ports $bus] + 1 : 1}]
  } elseif {[regexp {^(scan_en|scan_mode)$|_rst_n$} $bus]} {
    dict set set_ports $bus [expr {[dict exists $set_ports $bus] ? [dict get $set_ports $bus] + 1 : 1}]
  }
}

set file [open $::env(SCAN_INCLUDE) w]
puts $file "localparam string LEVEL = \"$level\";"
puts $file "localparam int CHAINS = [llength $bench_rows];"
puts $file "localparam int SCAN_WIDTH = $scan_width;"
foreach {name column} {CHAIN_IN 0 CHAIN_OUT 1 CHAIN_LENGTH 2 CHAIN_INVERTED 3 CHAIN_TRACED 4} {
  puts $file "localparam int $name \[CHAINS\] = '{[join [lmap row $bench_rows {lindex $row $column}] {, }]};"
}
puts $file "logic \[SCAN_WIDTH-1:0\] scan_in;"
puts $file "wire \[SCAN_WIDTH-1:0\] scan_out;"
set connections {}
dict for {bus width} $clock_ports {
  lappend connections ".$bus\({$width{shift_clock}}\)"
}
dict for {bus width} $set_ports {
  lappend connections ".$bus\({$width{1'b1}}\)"
}
lappend connections ".scan_in(scan_in)" ".scan_out(scan_out)"
puts $file "$level dut ([join $connections ",\n  "]);"
close $file

result [expr {$failures == 0}] $item/all "[llength $ports] chains of $level, $failures failed"
exit [expr {$failures ? 1 : 0}]
