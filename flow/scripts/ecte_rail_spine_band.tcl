# keep signal routing off M6 in the third of the partition nearest the spine, for the top's buses
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_top [[odb::dbDoubleProperty_find $block ecte_spine_band_top] getValue]
set layer [[[ord::get_db] getTech] findLayer M6]
set obstruction [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] \
  [expr {round($band_top * $dbu)}]]
puts [format "spine band: M6 kept free of signals below y %.3f um" $band_top]
