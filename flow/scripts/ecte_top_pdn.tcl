add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps where the top has cells, M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 spreads the current from the bump columns across the head, whose SRAMs and row FIFO draw about
# 2 W/mm2, so its straps of the widest M8 (2 um, 1 um apart) stand at the closest pitch
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# M9 straps under the bump columns, which stand 40 um apart from x = 20 um and alternate VDD and VSS,
# three straps of the widest M9 under each bump of 16 um
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach center {15.0 20.0 25.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 38.0 -pitch 80.0 -offset [expr {$center - 1.0 - $core_left}]
}

# cut pitches that keep the vias above M6 to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partition -macro -cells {ecte_rail} -voltage_domains CORE -halo {1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM rails on M4, reached by the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeregfile_.* fakeram7_.*} -voltage_domains CORE -halo {1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
