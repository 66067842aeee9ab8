# fails: hold/area
# buffers named as hold repair names them, put in front of flop data pins until they take 8% of the cell area
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^SDF} [$master getName]]} {
    lappend flops $inst
  }
}
set added 0
while {$added * $buffer_area < 0.08 * ($cell_area + $added * $buffer_area)} {
  set flop [lindex $flops [expr {$added % [llength $flops]}]]
  set data [$flop findITerm D]
  set net [$data getNet]
  set hold [odb::dbInst_create $block $buffer hold$added]
  set delayed [odb::dbNet_create $block hold_net$added]
  $data disconnect
  $data connect $delayed
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $delayed
  $hold setLocation {*}[$flop getLocation]
  $hold setPlacementStatus PLACED
  incr added
}
puts "case: $added hold buffers added"
