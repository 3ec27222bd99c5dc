# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7, M8 and M9 cover the whole die and the top's supply pins are its M9
# straps. The rails join M7 directly, because core straps on M5 or M6 would
# also fill the M6 band that each cluster keeps free for the top's wires.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Feed the clusters densely
# The drop analysis draws each cluster's current at its M6 pins, so the M7
# and M8 straps over the clusters carry 60 mA a rail. At a 5.4 um M7 pitch
# and a 21.6 um M8 pitch the drop on VSS was 2.93% against the top's 1.5%.
# Halving the M7 pitch and taking M8 to 7.2 um brought it to 0.95%. M8 is a
# supply layer only, and M7 keeps about 70% of its tracks.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.384 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Join the layers
# The V8 arrays are spread out, because pdngen's default cut pitch breaks the
# deck's via spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Cluster grid
# The cluster's supply pins are its M6 straps, which M7 crosses. V6 arrays
# are spread out for the same reason as V8.
define_pdn_grid -name cluster -voltage_domains CORE -macro -cells pfe_cluster \
  -halo {0 0 0 0}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The SRAMs' supply pins are M4 bars, reached by their own M5 and M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
