# fails: vt/SLVT
# three logic cells in ten moved to their SLVT twins, beyond the leakage budget
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {[incr count] % 10 < 3 && $twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
