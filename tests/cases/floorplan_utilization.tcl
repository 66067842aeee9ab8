# fails: utilization
# a fifth of the logic area removed, as from an outline sized for a larger netlist
set block [ord::get_db_block]
set total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set total [expr {$total + [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
  }
}
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$removed > 0.2 * $total} {
    break
  }
  if {[$master getType] eq "CORE" && ![$master isSequential] && ![regexp {^(BUF|INV|HB|TAP)} [$master getName]]} {
    set removed [expr {$removed + [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
    odb::dbInst_destroy $inst
  }
}
