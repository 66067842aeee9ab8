set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set band_top [expr {[[odb::dbDoubleProperty_find $block ecte_spine_band_top] getValue] - $core_y}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the supply pins are the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps at three times the pitch in the third nearest the spine, which the top routes over
set band_pitch 16.2
set band_straps [expr {int(($band_top - 0.513 - 0.6) / $band_pitch) + 1}]
set upper_offset [expr {0.513 + $band_straps * $band_pitch}]
set upper_straps [expr {int(($core_height - $upper_offset - 0.6) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset 0.513 \
  -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $upper_offset \
  -number_of_straps $upper_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails on M4, reached by the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo {0.5 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
