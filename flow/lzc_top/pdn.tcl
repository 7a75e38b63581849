# lzc_top power grid: M1 to M7 for cells, M8 and M9 straps, joined to the lanes' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells and straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's
# cut spacing, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: their M6 supply straps meet the M7 stripes above them
define_pdn_grid -name lanes -macro -cells lzc_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# staging SRAMs: their M4 supply bars meet the M5 stripes above them
define_pdn_grid -name staging -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
