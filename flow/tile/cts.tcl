# Tile clock tree and repair

source $::env(TILE_SCRIPTS)/load.tcl
source $::env(TILE_SCRIPTS)/reports.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires as M5, where the tree is routed, not at the
# platform's average of the stack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build one tree from the port through the clock gates, so that the gated
# leaf nets are balanced against the free ones. Given the gated nets as
# roots instead, the tree left them 198 ps apart.
set gates [get_cells -filter "ref_name =~ ICG*"]
puts "clock tree from clk through [llength $gates] clock gates"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$::env(ROUTER_CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_tile_constraints
estimate_parasitics -placement
report_stage 10_tree

# time scan_en and the scan paths while repairing
free_scan_enable

# Repair setup at both corners, then hold with a margin for the top's flat
# timing, using the kit's hold buffers for the input padding.
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) {*}$::env(ROUTER_HOLD_ARGS)
set_dont_use {HB*xp67_ASAP7_75t_L}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 10_cts

write_db $results/10_cts.odb
write_def $results/10_cts.def
