# Top clock arrivals

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set corner [lindex $corners 0]
set out $::env(VIEWS_OUT)
file mkdir $out

# time the final layout on its extracted wires
read_spef $results/ppe_top.spef
read_top_constraints

# Take the mean over all the top's registers and the register that the
# constraints' budgets count from, for the record.
set mean [mean_clock_arrival clk]
set reference [lindex [at_mean_arrival clk] end]
if {$mean == 0.0 || $reference eq "clk"} {
  error "no propagated clock arrival at the registers"
}
lassign [clock_arrival $reference $corner] reference_early reference_late

# registers that take in_* or drive out_* directly
set registers [all_registers -edge_triggered -cells]
set port_cells {}
foreach path [find_timing_paths -from [get_ports in_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] ingress
}
foreach path [find_timing_paths -to [get_ports out_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] egress
}
set arrivals {}
set counts {ingress 0 egress 0}
foreach cell $registers {
  set name [get_full_name $cell]
  if {![dict exists $port_cells $name]} continue
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  lassign [clock_arrival $clock_pin $corner] early late
  lappend arrivals [expr {($early + $late) / 2}]
  dict incr counts [dict get $port_cells $name]
}
if {![llength $arrivals]} {
  error "found no register at in_* or out_*"
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set offsets [lmap arrival $arrivals { expr {abs($arrival - $port_mean)} }]

# record for the constraint writer
set file [open $out/arrival_$corner.txt w]
puts $file "corner $corner"
puts $file [format "mean_arrival_ps %.3f" $mean]
puts $file [format "reference %s early %.1f late %.1f" [get_full_name $reference] $reference_early $reference_late]
puts $file [format "port_registers %d ingress %d egress %d mean %.1f largest_offset %.1f" [llength $offsets] \
  [dict get $counts ingress] [dict get $counts egress] $port_mean [tcl::mathfunc::max {*}$offsets]]
close $file
puts [exec cat $out/arrival_$corner.txt]
