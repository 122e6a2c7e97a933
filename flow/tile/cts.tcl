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

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc middle {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [centre $cell] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Draw the clock gates' scan_en branch here, because the tree builder moves
# the gates to their registers, some by 40 um. The far gates, beyond 70% of
# the farthest one's way from the port, get a repeater of their own halfway
# down the entry column and along the strip, the near ones a repeater in
# their middle. The placement stage's buffer at the port drives both.
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set gate_net [get_nets -of_objects [get_pins -of_objects [lindex $gates 0] -filter "name == SE"]]
set way {}
foreach gate $gates {
  lassign [centre $gate] x y
  lappend way [expr {abs($x - $port_x) + $port_y - $y}]
}
set reach [expr {0.7 * [tcl::mathfunc::max {*}$way]}]
set near {}
set far {}
foreach gate $gates distance $way {
  if {$distance > $reach} { lappend far $gate } else { lappend near $gate }
}
lassign [middle $far] far_x far_y
set half [expr {(abs($far_x - $port_x) + $port_y - $far_y) / 2.0}]
set down [expr {$port_y - $far_y}]
if {$half <= $down} {
  set halfway [list $port_x [expr {$port_y - $half}]]
} else {
  set halfway [list [expr {$port_x + ($far_x > $port_x ? 1 : -1) * ($half - $down)}] $far_y]
}

unset_dont_touch $gate_net
set branch {}
foreach {members spot} [list $far $halfway $near [middle $near]] {
  set repeater [insert_buffer -load_pins [get_pins -of_objects $members -filter "name == SE"] \
    -buffer_cell BUFx16f_ASAP7_75t_SL -location $spot -buffer_name scan_en_gates -net_name scan_en_gates]
  lappend branch $repeater [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
  puts [format "scan_en: %d clock gates behind a repeater at %.1f %.1f" [llength $members] {*}$spot]
}
set_dont_touch [concat $gate_net $branch]

# legalize the tree and the gates' repeaters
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
