# bits of a bus in index order, or the scalar port
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {^[^\[]*\[([0-9]+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 910 "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc buses {args} {
  set ports {}
  foreach name $args {
    lappend ports {*}[bus_bits $name]
  }
  return $ports
}

# one bit of each bus in turn, so that bit i of every bus lies together
proc interleave {args} {
  set lists [lmap name $args {bus_bits $name}]
  set ports {}
  for {set index 0} {$index < [llength [lindex $lists 0]]} {incr index} {
    foreach bits $lists {
      lappend ports [lindex $bits $index]
    }
  }
  return $ports
}

# spread pins evenly along an edge, on alternating layers, each on a track of its layer
proc place_edge_pins {ports edge begin end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $begin) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set position [expr {$begin + ($index + 0.5) * $step}]
    if {$edge eq "bottom" || $edge eq "top"} {
      set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
      set origin [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
      set x [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
      set y [expr {$edge eq "bottom" ? 0.0 : double([$die yMax]) / $dbu}]
    } else {
      set pitch [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
      set origin [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
      set y [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
      set x [expr {$edge eq "left" ? 0.0 : double([$die xMax]) / $dbu}]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 911 "[llength $unplaced] ports without a place, such as [lrange $unplaced 0 9]"
  }
}
