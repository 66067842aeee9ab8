# fails: keepouts
# a standard cell moved into the halo beside an SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
    $inst setLocation [expr {[$sram xMax] + 54}] [$sram yMin]
    break
  }
}
