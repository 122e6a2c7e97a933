# Top global route and repair on its wires

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports

# Put a buffer at each input port that meets logic or a tile pin directly,
# because the ports must see a buffer of the top's own, and keep it from
# repair, which takes such buffers out again. Ports that lead only into a
# buffer keep it.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
    -buffer_name port -net_name port]
  puts "buffered input [$bterm getName]"
}
tiles_as_cover
detailed_placement
tiles_as_block

# read the constraints first, so that the clock nets are routed as such
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_top_constraints

# Route signals on M2 to M7 and the clock on M4 to M7, keeping a share of
# each layer's tracks for the detailed router. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/11_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 11_routed

# Repair on the routes, hold with scan_en free as after the tree, and route
# the changed nets again. The tiles are covers while cells move.
global_route -start_incremental
tiles_as_cover
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set cells_setup [llength [$block getInsts]]
free_scan_enable
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
set_dont_use {HB*xp67_ASAP7_75t_L}
set_case_analysis 0 [get_ports scan_en]
puts "repair added [expr {$cells_setup - $cells_before}] cells for setup and design, [expr {[llength [$block getInsts]] - $cells_setup}] for hold"
detailed_placement
check_placement -verbose -report_file_name $reports/11_check_placement.rpt
tiles_as_block
global_connect
global_route -end_incremental -congestion_report_file $reports/11_congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_balance $reports/11_groute_balance.txt
report_boundary_hold $reports/11_groute_boundary_hold.txt
report_stage 11_groute

write_db $results/11_groute.odb
write_def $results/11_groute.def
