# Tile power grid

source $::env(TILE_SCRIPTS)/load.tcl

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M6 straps the supply pins, where the top's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# follow the rows on M1 and M2
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap M5 in pairs every 2.7 um and M6 every 5.4 um. At 5.4 um the M5
# pairs left the rails 2.7 um to carry, and the project's drop map read the
# clock leaves and header registers between two pairs at 0.55% of the
# supply at 1.25 times the workload's power.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db $results/6_grid.odb
