# Tile placement and placement-level timing

source $::env(TILE_SCRIPTS)/load.tcl
set reports $results/reports
file mkdir $reports

# legalize the stitched placement
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_placement
optimize_mirroring
check_placement -verbose

# time the slow corner with ideal clocks and placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.txt
report_tns -digits 1 > $reports/summary.txt
report_wns -digits 1 >> $reports/summary.txt
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [exec cat $reports/summary.txt]

write_db $results/9_placed.odb
write_def $results/9_placed.def
write_verilog $results/9_placed.v
