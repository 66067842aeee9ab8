set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_spef $::env(ABSTRACT_SPEF)

# the routed tree: the port budgets count from the registers' mean arrival, as in the layout's own timing
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# one corner in this session, so the view carries that corner's delays and tree latency alone
set design [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
  # block M1 to M5 over the whole partition and M6 outside the third nearest the spine, which the top routes over
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF).raw
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set band_top [[odb::dbDoubleProperty_find $block ecte_spine_band_top] getValue]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstructions [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstructions [format "    LAYER M6 ;\n      RECT 0 %.3f %.3f %.3f ;\n  END\n" $band_top $width $height]

  set file [open $::env(ABSTRACT_LEF).raw]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
    utl::error FLW 930 "no OBS section in the written abstract"
  }
  set file [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $file $text
  close $file
  file delete $::env(ABSTRACT_LEF).raw
  puts [format "abstract: %s, %.3f x %.3f um, M6 open below y %.3f um" $::env(ABSTRACT_LEF) $width $height $band_top]
}
