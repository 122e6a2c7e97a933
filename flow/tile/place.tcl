# Tile global placement

source $::env(TILE_SCRIPTS)/load.tcl

# place for timing, short of full density to leave room for repair
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density $::env(TILE_DENSITY) -random_seed 1

# buffer the ports
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Give the clock gates a scan_en branch of their own. They are clocked about
# 110 ps ahead of the registers and their SE setup is about 85 ps, so they
# need scan_en early, while the registers' SE pins are padded for the 40 ps
# input hold budget.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
puts "scan_en branch for [llength $gate_enables] clock gates"
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate_enables -buffer_name scan_en_gates -net_name scan_en_gates

# Free scan_en while repairing, because the functional constraints hold it
# constant, which hides its load, and shift needs a buffer tree on it.
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

write_db $results/7_place.odb
