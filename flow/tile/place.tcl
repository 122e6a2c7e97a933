# Tile global placement

source $::env(TILE_SCRIPTS)/load.tcl

# place for timing, short of full density to leave room for repair
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density $::env(TILE_DENSITY) -random_seed 1

# buffer the ports
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Split scan_en at the port into a branch for the clock gates and one for
# the registers, each behind a buffer at the port, so that the port's driver
# sees two small pins rather than long wires. The gates are clocked about
# 110 ps ahead of the registers and their SE setup is about 90 ps, so they
# need scan_en early, while the registers' SE pins are padded for the 40 ps
# input hold budget. The tree stage draws the gates' branch out.
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
set register_enables {}
foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
  if {$pin ni $gate_enables} { lappend register_enables $pin }
}
puts "scan_en: [llength $gate_enables] clock gates, [llength $register_enables] other loads"
set gate_root [insert_buffer -load_pins $gate_enables -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list $port_x [expr {$port_y - 1.0}]] -buffer_name scan_en_gates -net_name scan_en_gates]
insert_buffer -load_pins $register_enables -buffer_cell BUFx12f_ASAP7_75t_SL \
  -location [list $port_x [expr {$port_y - 2.0}]] -buffer_name scan_en_registers -net_name scan_en_registers

# keep the port and the gates' branch from the repairs
set_dont_touch [get_nets scan_en]
set_dont_touch $gate_root
set_dont_touch [get_nets -of_objects [get_pins -of_objects $gate_root -filter "direction == output"]]

# Free scan_en while repairing, because the functional constraints hold it
# constant, which hides its load, and shift needs a buffer tree on it.
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

write_db $results/7_place.odb
