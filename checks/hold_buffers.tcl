set level $::env(HOLD_LEVEL)
set limit $::env(HOLD_AREA_LIMIT)
set pattern $::env(HOLD_NAME_PATTERN)
set stage $::env(HOLD_STAGE)

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# standard-cell area as for utilization: taps and clock tree in, fill and decap out
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_masters [dict create]
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr cells
  if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
    set hold_area [expr {$hold_area + [area $master]}]
    dict incr hold_masters [$master getName]
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      lappend odd [$inst getName]
    }
  }
}
if {$cells == 0} {
  error "no standard cell in $::env(HOLD_LAYOUT)"
}

set count 0
dict for {master number} $hold_masters {
  incr count $number
  puts [format "%-4s %-12s %6d %s" INFO hold/cells $number $master]
}

set failures 0
set ok [expr {[llength $odd] == 0}]
incr failures [expr {!$ok}]
puts [format "%-4s %-12s %d cells named '%s' that are no buffer or delay cell%s" [expr {$ok ? "PASS" : "FAIL"}] \
  hold/kind [llength $odd] $pattern [expr {$ok ? "" : " ([join [lrange $odd 0 4] {, }])"}]]

set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
incr failures [expr {!$ok}]
set note [expr {$stage eq "placed" ? ", placed layout, before hold repair" : ", $stage layout"}]
puts [format "%-4s %-12s %d hold buffers, %.2f of %.2f um2 of cell area, %.2f%%, limit under %s%%%s" \
  [expr {$ok ? "PASS" : "FAIL"}] hold/area $count $hold_area $cell_area $share $limit $note]

puts "HOLD BUFFERS [expr {$failures ? "FAIL" : "PASS"}] $level: [format %.2f $share]% of cell area in $::env(HOLD_LAYOUT)$note"
exit [expr {$failures ? 1 : 0}]
