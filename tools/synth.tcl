set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports [file dirname $output]

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as the RTL writes them, so register checks pair by name
set_register_policy keep
set_keep_registers
# xor networks written bit by bit, as the crc loops are, are rebuilt as balanced trees
set_design_rules -same_polarity -rebuild parities

# hardened partitions stay instances
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, even where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize

write_netlist $output
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
