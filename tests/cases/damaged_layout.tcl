foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_LAYOUT)
file copy -force $::env(CASE_CHAINS) $::env(CASE_OUTPUT_CHAINS)

set block [ord::get_db_block]
set db [ord::get_db]

# scan cells of one chain in the flow's list, from scan_in to scan_out
proc chain_cells {chain} {
  set cells {}
  set file [open $::env(CASE_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9]+) (\S+)$} $line -> index name] && $index == $chain} {
      lappend cells [[ord::get_db_block] findInst $name]
    }
  }
  close $file
  return $cells
}

puts "damage: $::env(CASE_SCRIPT)"
source $::env(CASE_SCRIPT)
write_def $::env(CASE_OUTPUT_LAYOUT)
