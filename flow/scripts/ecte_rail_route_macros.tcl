source $::env(FLOW_SCRIPTS)/ecte_rail_macros.tcl

# Two alignments that the router needs at the SRAM pins, each a move of less than a track pitch.
# The router reaches a pin only along an M4 track through it, and the band's height is set on the row
# grid, which leaves every pin 6 nm off its track: each SRAM moves down onto the M4 grid.
# Where an M5 track crosses the pins a few nanometres inside the macro's edge, the router's access
# patches on M4 reach into the SRAM's own supply rails (seen on two of the twelve): each SRAM moves
# along x so that the first M5 track outside its pin edge lies 8 nm beyond that edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set beyond [expr {round(0.008 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin $iterm
      break
    }
  }
  set box [$pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set move_y [expr {-(($center - $m4_origin) % $m4_pitch)}]

  # the pins lie on the edge that faces the pin channel
  set macro [$inst getBBox]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set outside [expr {([$box xMin] - $m5_origin) % $m5_pitch}]
    set move_x [expr {$beyond - $outside}]
  } else {
    set outside [expr {($m5_pitch - ([$box xMax] - $m5_origin) % $m5_pitch) % $m5_pitch}]
    set move_x [expr {$outside - $beyond}]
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
