# Top fill and detailed route

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports

# time on the global routes, so that the router weighs the slack
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
read_top_constraints

# Fill the rows before routing, because fill added later can break the
# spacing to wires already drawn. Each threshold gets fill of its own. The
# notch rows lie inside the tiles' bounding boxes, so the tiles are covers
# while the rows are filled.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
tiles_as_cover
filler_placement $fill
check_placement -verbose -report_file_name $reports/12_check_placement.rpt
tiles_as_block
global_connect

# route on M2 to M7
detailed_route -output_drc $reports/12_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -or_seed 1 -verbose 1

# Save the routed design before extraction, which drops the router's patches.
write_db $results/12_route.odb
write_def $results/12_route.def
