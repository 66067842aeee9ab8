set level $::env(VT_LEVEL)
set limit $::env(VT_SLVT_LIMIT)

foreach lef $::env(VT_LEFS) {
  read_lef $lef
}
read_def $::env(VT_LAYOUT)
set block [ord::get_db_block]

# logic cells by threshold voltage; taps, fill and decap have no transistor that switches
set counts [dict create L 0 R 0 SL 0]
set physical 0
set blocks 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  error "no standard cell in $::env(VT_LAYOUT)"
}

set failures 0
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set share [expr {100.0 * [dict get $counts $flavor] / $cells}]
  if {$flavor eq "SL"} {
    set ok [expr {$share <= $limit}]
    incr failures [expr {!$ok}]
    puts [format "%-4s %-12s %6d of %d cells, %.2f%%, limit %s%%" [expr {$ok ? "PASS" : "FAIL"}] vt/$label \
      [dict get $counts $flavor] $cells $share $limit]
  } else {
    puts [format "%-4s %-12s %6d of %d cells, %.2f%%" INFO vt/$label [dict get $counts $flavor] $cells $share]
  }
}
set ok [expr {[llength $unknown] == 0}]
incr failures [expr {!$ok}]
puts [format "%-4s %-12s %d cells of no known threshold voltage%s, %d taps, fill and decap and %d macros not counted" \
  [expr {$ok ? "PASS" : "FAIL"}] vt/unknown [llength $unknown] \
  [expr {$ok ? "" : " ([join [lrange [lsort -unique $unknown] 0 4] {, }])"}] $physical $blocks]

puts "VT SHARE [expr {$failures ? "FAIL" : "PASS"}] $level: SLVT [format %.2f [expr {100.0 * [dict get $counts SL] / $cells}]]% of $cells cells in $::env(VT_LAYOUT)"
exit [expr {$failures ? 1 : 0}]
