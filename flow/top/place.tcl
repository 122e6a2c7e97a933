# Top global placement

source $::env(TOP_SCRIPTS)/load.tcl
set reports $results/reports
file mkdir $reports

# place for short wires, the fences holding engines, ingress and egress
set_routing_layers -signal M2-M7 -clock M4-M7
tiles_as_cover
global_placement -density $::env(TOP_DENSITY) -random_seed 1

# Free scan_en while repairing, because its constant in functional timing
# hides its load from repair and it needs a buffer tree for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize, then check with the tiles still as covers
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
tiles_as_block
global_connect

# time the slow corner with ideal clocks and placement wires
estimate_parasitics -placement
report_tns -digits 1 > $reports/summary.txt
report_wns -digits 1 >> $reports/summary.txt
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [exec cat $reports/summary.txt]

# measure the cells' share of the rows in each fence and in the rest
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_area $box
}
proc row_area_in {x1 y1 x2 y2} {
  set total 0.0
  foreach box $::row_area {
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} { set total [expr {$total + double($dx) * $dy}] }
  }
  return $total
}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set group [$inst getGroup]
  set key [expr {$group eq "NULL" ? "unfenced" : [$group getName]}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $cell_area $key]} {
    set area [expr {$area + [dict get $cell_area $key]}]
  }
  dict set cell_area $key $area
}
set table [open $reports/utilization.txt w]
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set rows [row_area_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
  puts $table [format "%-10s cells %8.1f um2  rows %9.1f um2  utilization %5.1f%%" $name \
    [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100.0 * $cells / $rows}]]
}
set all_rows [row_area_in 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set all_cells 0.0
dict for {key area} $cell_area { set all_cells [expr {$all_cells + $area}] }
puts $table [format "%-10s cells %8.1f um2  rows %9.1f um2  utilization %5.1f%%" all \
  [expr {$all_cells / $dbu / $dbu}] [expr {$all_rows / $dbu / $dbu}] [expr {100.0 * $all_cells / $all_rows}]]
puts $table [format "unfenced cells %.1f um2" [expr {[dict exists $cell_area unfenced] ? [dict get $cell_area unfenced] / $dbu / $dbu : 0}]]
close $table
puts [exec cat $reports/utilization.txt]

# check both rails with every cell in
set open 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    puts "check_power_grid $net: FAIL, $message"
    incr open
  } else {
    puts "check_power_grid $net: PASS"
  }
}

write_db $results/6_placed.odb
write_def $results/6_placed.def
write_verilog $results/6_placed.v
if {$open} {
  error "placed cells are off the grid"
}
