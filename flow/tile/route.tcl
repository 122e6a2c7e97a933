# Tile fill and detailed route

source $::env(TILE_SCRIPTS)/load.tcl
source $::env(TILE_SCRIPTS)/reports.tcl
set reports $results/reports

# time on the global routes, so that the router weighs the slack
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -global_routing
read_tile_constraints

# Fill the rows before routing, because fill added later can break the
# spacing to wires already drawn. Each threshold gets fill of its own.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# route on M2 to M6
detailed_route -output_drc $reports/12_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -or_seed 1 -verbose 1

# Check antennas, although ASAP7's technology LEF has no antenna rules and
# the check can find nothing.
check_antennas -report_file $reports/12_antennas.txt

# Save the routed design before extraction, which drops the router's patches.
write_db $results/12_route.odb
write_def $results/12_route.def
