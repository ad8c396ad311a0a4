add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps for the band's rows, M7 down to the lanes, M8 and M9 carry the grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry the memories' and lanes' current across the band from the
# bumps: with straps of 1.6 um every 21.6 um the mesh alone dropped about
# 4%, so each rail has a strap every 7.2 um at 1.92 um, below the layers'
# largest width of 2 um, with 1.68 um between straps (1 um is the least
# beside a long strap of 1 um or more)
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.68 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.68 -pitch 7.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via arrays break the cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes take M7 on their M6 supply pins, memories take M5 on their M4 pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rro_lane -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
