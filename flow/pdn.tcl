# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M5 straps run over cells and macros alike, since the macros' obstructions end at M4. The mesh climbs one layer
# at a time: M6 straps lie under the M8 straps and M7 straps cross them, so that no via stack leaves an M6 or M7
# pad narrower than its via or taller than M6's width limit of 0.64 um (the deck's M6.W.2 and V7.M7.EN.1, which
# a direct M5 to M8 stack broke in run 6). The M6 straps are as wide as that limit allows and an M7 pair sits
# over each M5 pair, since narrower M6 straps with M7 every 10.8 um dropped 3.07% at a prediction macro in run 7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 2.624 -pitch 20.0 -offset 4.512
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.216
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 supply stripes to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
