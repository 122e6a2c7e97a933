# Tile global route and repair on its wires

source $::env(TILE_SCRIPTS)/load.tcl
source $::env(TILE_SCRIPTS)/reports.tcl
set reports $results/reports

# read the constraints first, so that the clock nets are routed as such
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_tile_constraints

# Route signals on M2 to M6 and the clock on M4 to M6, keeping a quarter of
# each layer's tracks for the detailed router.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/11_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 11_routed

# Repair setup on the routes with scan_en free, as after the tree, and route
# the changed nets again. Hold waits for the extracted wires of the ECO.
global_route -start_incremental
free_scan_enable
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/11_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 11_groute

write_db $results/11_groute.odb
write_def $results/11_groute.def
