# fails: shift/2
# the list of chains gives the transmit chain two flops more than the layout holds
set file [open $::env(CASE_OUTPUT_CHAINS)]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $::env(CASE_OUTPUT_CHAINS) w]
foreach line $lines {
  if {[regexp {^(2 \S+ \S+ \S+) ([0-9]+)$} $line -> head length]} {
    set line "$head [expr {$length + 2}]"
  }
  puts $file $line
}
close $file
