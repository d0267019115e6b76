source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 runs parallel to M6, so each M8 strap lies in the free band between two M6 pairs. M7
# straps cross both: M8 reaches the grid through M7 and M6 only. A stacked via from M5 to M8
# would leave M6 and M7 landing shapes as tall as the M8 strap (1.54 um), over the M6
# maximum vertical width of 640 nm (M6.W.2), so M5 and M8 are not joined directly. The M7
# width is an odd multiple of its minimum width and below its maximum width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.75
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.75

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the V6 spacing rule, and V8 cuts break the M8/M9 rules,
# so the upper connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' supply pins are M4 stripes, reached from the core's M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_OUTPUT)
