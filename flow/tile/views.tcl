# Tile timing view of one corner

source $::env(TILE_SCRIPTS)/load.tcl
set corner [lindex $corners 0]
set views $results/views
file mkdir $views

# time the routed tile on its extracted wires
read_spef $results/ppe_tile.spef
read_tile_constraints

# write the view and the clock's insertion delay into the tile's registers
write_timing_model -library_name ppe_tile_$corner -cell_name ppe_tile $results/ppe_tile_$corner.lib
set mean [mean_clock_arrival clk]
set file [open $views/latency_$corner.txt w]
puts $file [format "mean clock arrival at the registers: %.1f ps" $mean]
close $file
report_clock_latency -digits 1 >> $views/latency_$corner.txt
report_clock_skew -digits 1 >> $views/latency_$corner.txt
report_clock_skew -hold -digits 1 >> $views/latency_$corner.txt
puts [exec cat $views/latency_$corner.txt]
