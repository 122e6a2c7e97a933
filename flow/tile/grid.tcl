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

# Strap on M5 and M6. The regular M5 pairs leave the exit edge 4.7 um from
# the last one, where the output buffers and exit registers draw the most,
# so one more pair stands 1.7 um from that edge.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_exit_strap_offset -number_of_straps 1
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db $results/6_grid.odb
