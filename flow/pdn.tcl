# Strap widths and pitches follow the drop estimate of the floorplan
# document: at most 0.6% of the supply in the block on each rail, against
# the 2% limit, which leaves the rest to the level above.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default arrays of V6 and V8 cuts stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The register files and the steering table draw 2 mW on an eighth of a
# bank's area: M5 straps at 2.592 um give each of them three to five feeds
# into the M6 straps above, where the core pitch would give one or two.
# The straps keep 1.2 um clear of both long edges, where the M4 pins are:
# a strap 0.24 um inside the pin edge left the router no way up from the
# contexts' dense pins (755 violations at their edge).
define_pdn_grid -name small_macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 1.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

# banks: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
