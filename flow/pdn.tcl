# Demotion engine power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh from the rails to M9, whose straps are the block's supply pins. M8 and M9 carry
# power alone and take most of the current sideways; M5 to M7 straps stay narrow, since the
# signals cross the bank rows on those layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# M9 offset by block. The derivative's core is 200.07 um wide, and at the engine's offset its last
# M9 pair would end 0.33 um past the core, so its 19 pairs are centred on the core instead.
set top_offset(demotion_engine) 2.0
set top_offset(demotion_engine_16) 1.235
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $top_offset($design)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tool's own cut pitches break the via spacing rules from M6 up.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins run sideways on M4: cross them with M5 straps and join those to the M6 mesh.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {0.5 0.27} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
