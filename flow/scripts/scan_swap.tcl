source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# replace each plain flip-flop by its scan twin under the same name; scan_replace crashes on this kit
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops to scan cells"
dict for {master count} $kept {
  puts "scan swap: $count $master left as they are"
}
