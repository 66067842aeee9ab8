source $::env(FLOW_SCRIPTS)/ecte_top_macros.tcl

# The router reaches a macro pin on M4 only along an M4 track through it, so every SRAM, and every
# partition whose M4 pins the flip puts between tracks, moves down onto the M4 grid. Where an M5 track
# crosses an SRAM's pins a few nanometres inside its edge, the access patches on M4 reach into the
# SRAM's supply rails, so each SRAM also moves along x until the first M5 track outside its pin edge lies
# 8 nm beyond that edge. Each move is less than a track pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set beyond [expr {round(0.008 * $dbu)}]
# bottom first, so that a macro moving down never meets one below it that has yet to move
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [lindex [$inst getLocation] 1] $inst]
  }
}
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set pin ""
  foreach iterm [$inst getITerms] {
    if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M4"} {
          set pin $iterm
        }
      }
    }
    if {$pin ne ""} {
      break
    }
  }
  if {$pin eq ""} {
    continue
  }
  set box [$pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set move_y [expr {-(($center - $m4_origin) % $m4_pitch)}]

  set move_x 0
  if {[$master getName] ne "ecte_rail"} {
    set macro [$inst getBBox]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
      set outside [expr {([$box xMin] - $m5_origin) % $m5_pitch}]
      set move_x [expr {$beyond - $outside}]
    } else {
      set outside [expr {($m5_pitch - ([$box xMax] - $m5_origin) % $m5_pitch) % $m5_pitch}]
      set move_x [expr {$outside - $beyond}]
    }
  }
  if {$move_x == 0 && $move_y == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x + $move_x) / $dbu}] \
    [expr {double($y + $move_y) / $dbu}]] -orientation [$inst getOrient] -exact
  puts [format "  %-48s moved %+.3f %+.3f um onto the pin tracks" [$inst getName] \
    [expr {double($move_x) / $dbu}] [expr {double($move_y) / $dbu}]]
}
