# Top buffering, repair and placement-level timing

source $::env(TOP_SCRIPTS)/load.tcl
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
tiles_as_cover
estimate_parasitics -placement

# Split a list of {x y iterm} loads in halves across their longer side
# until each part holds at most max loads.
proc split_loads {loads max} {
  if {[llength $loads] <= $max} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max] [split_loads [lrange $sorted $half end] $max]
}

# Return the fence whose box holds the point (x, y), or NULL.
proc fence_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$::block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# Drive each part of a wide net's loads from a buffer of its own at the
# part's middle, in the fence that holds that point, and go on up the net
# until its driver sees few loads. It returns the buffers added.
proc buffer_tree {net max cell} {
  set added 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $max + 1} { return $added }
    foreach part [split_loads $loads $max] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $part {
        lassign $load x y iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $part]
      set location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name tree -net_name tree]]
      set group [fence_at [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      if {$group ne "NULL"} { $group addInst $inst }
      incr added
    }
  }
}

# Build buffer trees on the nets with many loads. Left to itself, design
# repair strings their loads on chains of 20 and more buffers along the
# placer's Steiner tree, which cost the compare step 450 ps. Clock and
# constant nets keep their loads.
set tree_loads $::env(TOP_TREE_LOADS)
set trees 0
set buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[[$iterm getMTerm] getName] in {CLK clk}} { set clock 1 }
  }
  if {$loads <= $tree_loads || $clock} continue
  incr buffers [buffer_tree $net $tree_loads BUFx4f_ASAP7_75t_L]
  incr trees

  # Root a port's tree in a buffer at its pin, because repair buffers no
  # long wire that starts at an input port under case analysis.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMax]) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
      -buffer_name tree -net_name tree
    incr buffers
  }
}
puts "built $trees buffer trees with $buffers buffers, at most $tree_loads loads each"

# Free scan_en while repairing, because its constant in functional timing
# hides its load from repair and it needs a buffer tree for shift. Repair
# leaves the nets of a port under case analysis alone unless told. The
# legalizer moves some margin repeaters a few hundred microns, so repair
# runs again behind it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# Keep timing repair off the scan_en tree, which it would shrink to nothing
# because the functional constant hides the tree's slew and delay.
set tree {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend tree [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [get_cells $tree]
puts "scan_en tree: [llength $tree] buffers kept from timing repair"

# repair setup with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
tiles_as_block
global_connect

# time the slow corner with ideal clocks and placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.txt
report_tns -digits 1 > $reports/summary.txt
report_wns -digits 1 >> $reports/summary.txt
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [exec cat $reports/summary.txt]

# measure the cells' share of the rows in each fence and in the rest
set row_area {}
foreach row [$block getRows] {
  lappend row_area [$row getBBox]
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
  dict set cell_area $key [expr {double([$master getWidth]) * [$master getHeight] + \
    ([dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0)}]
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

# Walk each scan chain from scan_in to scan_out through the tiles' scan pins,
# the top's scan flops and the buffers and inverters that repair put on it,
# and check that every scan flop lies on exactly one chain.
proc chain_step {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list tile $inst [$inst findITerm [string map {scan_in scan_out} $pin]]]
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst [$inst findITerm QN]]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      foreach next [chain_step [[$inst findITerm Y] getNet]] { lappend found $next }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm {}] }
  }
  return $found
}
set on_chain 0
set walk [open $reports/scan_walk.txt w]
for {set k 0} {$k < $::env(TOP_SCAN_CHAINS)} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set tiles_passed 0
  set flops 0
  while 1 {
    set steps [chain_step $net]
    if {[llength $steps] != 1} { error "scan chain $k forks or stops after $tiles_passed tiles and $flops flops" }
    lassign [lindex $steps 0] kind item out
    if {$kind eq "port"} break
    if {$kind eq "tile"} { incr tiles_passed } else { incr flops }
    set net [$out getNet]
  }
  if {[$item getName] ne "scan_out\[$k\]"} { error "scan chain $k ends at [$item getName]" }
  puts $walk "chain $k: scan_in\[$k\], $tiles_passed tiles, $flops top flops, scan_out\[$k\]"
  incr on_chain $flops
}
close $walk
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
puts [exec cat $reports/scan_walk.txt]
if {$on_chain != $scan_flops} { error "$on_chain of $scan_flops scan flops lie on the chains" }
puts "scan chains: all $scan_flops top scan flops on the $::env(TOP_SCAN_CHAINS) chains"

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

write_db $results/9_placed.odb
write_def $results/9_placed.def
write_verilog $results/9_placed.v
if {$open} {
  error "placed cells are off the grid"
}
