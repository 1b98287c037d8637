add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ram supply pins are M4 bars across the macro; straps sit wholly over the bars
define_pdn_grid -name mask_rams -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid mask_rams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.540
add_pdn_connect -grid mask_rams -layers {M4 M5}
add_pdn_connect -grid mask_rams -layers {M5 M6}

define_pdn_grid -name count_rams -macro -cells fakeregfile_64x64 -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid count_rams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.200
add_pdn_connect -grid count_rams -layers {M4 M5}
add_pdn_connect -grid count_rams -layers {M5 M6}

pdngen
