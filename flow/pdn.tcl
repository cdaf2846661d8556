# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 carry no signals, so they are filled to their width and spacing limits (2.0 and 1.0 um) with a
# little margin. Feed points 50 um apart leave 25 um of thin M9 to each load, which straps at a 25 um pitch
# turned into 9.4% of drop (run R006).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule, and V8 cuts break the wide-wire rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, joined by M5 straps over their M4 supply stripes
define_pdn_grid -name macro -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
