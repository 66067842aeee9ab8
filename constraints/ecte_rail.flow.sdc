source [file join [file dirname [info script]] ecte_rail.func.sdc]

# The layout steps from the clock tree on leave scan_en free, so that hold repair also covers the shift
# paths (scan flop output to the next scan input), which the functional case analysis hides. Each
# sign-off mode holds scan_en by its own case analysis.
unset_case_analysis [get_ports scan_en]
