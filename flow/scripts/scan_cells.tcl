# scan twins of the plain flip-flops; flops with a set or clear pin have none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    return SDFH${size}_$flavor
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    return SDFL${size}_$flavor
  }
  return ""
}

proc is_scan_cell {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

proc master_area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
