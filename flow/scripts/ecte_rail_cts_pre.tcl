# the tree is routed on M5, whose wires have about a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# The SRAM clock pins leave their nets while the tree is built, so that the builder balances the
# registers alone. The step after the tree hangs them back on it at their scheduled offset.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin name]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 950 "[get_full_name $pin] is reached by [llength $clocks] clocks, not one"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [get_name [lindex $clocks 0]]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets for the tree: [llength $::sram_clock_pins]"
