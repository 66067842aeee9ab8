# Some M5 straps would run through SRAM pin channels and take the tracks that the pins leave by, where
# global routing is tightest. Obstructions over the channels keep the grid out of them until it stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M5]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set ::pin_channel_obstructions {}
set previous ""
foreach item [lsort -integer -index 0 $srams] {
  set box [[lindex $item 1] getBBox]
  if {$previous ne ""} {
    set gap [expr {double([$box xMin] - [$previous xMax]) / $dbu}]
    if {$gap > 1.0 && $gap < 5.0} {
      lappend ::pin_channel_obstructions [odb::dbObstruction_create $block $layer [$previous xMax] \
        [expr {min([$box yMin], [$previous yMin])}] [$box xMin] [expr {max([$box yMax], [$previous yMax])}]]
    }
  }
  set previous $box
}
puts "SRAM pin channels kept free of M5 straps: [llength $::pin_channel_obstructions]"
