# Top clock tree and repair

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# Build and time the tree with the tiles as blocks, so that its wires are
# priced around the tiles as the router will lay them. With the tiles as
# covers, the tree was balanced over wires that crossed the tiles, and once
# routed the far branch into engine 3 clocked its registers up to 150 ps
# late. The tiles become covers only while cells are legalized.
tiles_as_block

# Price clock wires as M5, where the tree is routed, not at the
# platform's average of the stack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Drop the fences, which served placement, so that the tree's buffers and
# the repair's cells go next to their loads. Kept out of the fences, the
# leaves stood in the margin up to 90 um from their registers, with 178 ps
# of clock slew at TT.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off the clock while the tree is built. They are
# hung on their engine's local tree afterwards, because a macro tree of
# their own would clock them well ahead of the engine registers.
set ram_clocks {}
foreach ram $rams {
  set pin [$ram findITerm clk]
  lappend ram_clocks $ram [$pin getNet]
  $pin disconnect
}

# Take every other load off clk: the spine below is drawn by hand, and
# the tree builder makes only the local trees under its taps.
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}
puts "[llength $loads] clock loads taken off clk"

set spine_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set chain_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_height [microns 0.27]
set margin_y [expr {(($tile_height + $row_height - 1) / $row_height + 2) * $row_height}]
set longest [microns $::env(TOP_SPINE_SEGMENT)]
set spine_cells {}

# Place a buffer of the clock distribution with its output on a new net.
# The net takes a name of its own: sharing the buffer's name, it lost its
# parasitics when sign-off read them back.
proc clock_buffer {name master x y input} {
  set cell [odb::dbInst_create $::block $master $name]
  [$cell findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
  lappend ::spine_cells $name
  return $net
}

# Drive a child at x from a net at x0, with a repeater every TOP_SPINE_SEGMENT um or less.
proc spine_wire {name from_x net to_x y} {
  set length [expr {abs($to_x - $from_x)}]
  set steps [expr {($length + $::longest - 1) / $::longest}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [clock_buffer ${name}_repeater_$step $::spine_cell $x $y $net]
  }
  return $net
}

# Build the binary spine from the tile centres up: each branch point sits
# halfway between the two it feeds, so every tap is the same wire length
# and the same number of buffers from the root.
set nodes {}
set column 0
foreach tile $tiles {
  set box [$tile getBBox]
  lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [list tap $column]]
  incr column
}
set level 0
while {[llength $nodes] > 1} {
  set parents {}
  foreach {left right} $nodes {
    lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [list node $level $left $right]]
  }
  set nodes $parents
  incr level
}
set root_x [lindex $nodes 0 0]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $root_x) > [microns 1]} {
  error "clk is not above the spine's root at x = [expr {double($root_x) / $dbu}] um"
}

# Draw the spine from the root down. The levels take rows of their own in
# the margin, so that buffers at one x do not pile up.
set taps {}
proc draw_node {node net name depth} {
  lassign $node x body
  set y [expr {$::margin_y + 2 * $depth * $::row_height}]
  set net [clock_buffer $name $::spine_cell $x $y $net]
  if {[lindex $body 0] eq "tap"} {
    dict set ::taps [lindex $body 1] [list $x $net]
    return
  }
  lassign $body kind level left right
  set index 0
  foreach child [list $left $right] {
    set side [lindex {west east} $index]
    set feed [spine_wire ${name}_$side $x $net [lindex $child 0] [expr {$y + $::row_height}]]
    set child_name [expr {[lindex $child 1 0] eq "tap" ? "clock_tap_[lindex $child 1 1]" : "${name}_$side"}]
    draw_node $child $feed $child_name [expr {$depth + 1}]
    incr index
  }
}
draw_node [lindex $nodes 0] $clock_net clock_root 0

# Give the ingress and the egress taps of their own beside the end
# columns' taps, fed from the same branch, so that their long wires to the
# ends do not load the tiles' and engines' tap.
set last [expr {[llength $tiles] - 1}]
foreach {group column} [list ingress 0 egress $last] {
  set tap [$block findInst clock_tap_$column]
  set box [$tap getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [clock_buffer clock_tap_$group $spine_cell $x [expr {[$box yMin] + 2 * $row_height}] [[$tap findITerm A] getNet]]
  dict set taps $group [list $x $net]
}
puts "spine: [llength $spine_cells] buffers, root at x = [expr {double($root_x) / $dbu}] um, [dict size $taps] taps"

# Sort the loads into local groups: each tile's clock pin goes straight to
# its column's tap, each engine (with its column's reset register) gets a
# local tree, the ingress hangs on tap 0 and the egress on tap 7, and the
# reset registers at the ends join the nearest of these.
set groups [dict create]
set last [expr {[llength $tiles] - 1}]
foreach iterm $loads {
  set inst [$iterm getInst]
  set name [plain_name $inst]
  if {[[$inst getMaster] getName] eq "ppe_tile"} {
    regexp {g_column\[([0-9]+)\]} $name -> column
    dict lappend groups tile_$column $iterm
  } elseif {[regexp {^g_column\[([0-9]+)\]\.} $name -> column]} {
    dict lappend groups engine_$column $iterm
  } elseif {[string match u_ingress.* $name]} {
    dict lappend groups ingress $iterm
  } elseif {[string match u_egress.* $name]} {
    dict lappend groups egress $iterm
  } else {
    dict lappend groups other $iterm
  }
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
foreach iterm [expr {[dict exists $groups other] ? [dict get $groups other] : {}}] {
  lassign [centre [list $iterm]] x y
  set best {}
  foreach group [dict keys $groups] {
    if {$group eq "other" || [string match tile_* $group]} continue
    lassign [centre [dict get $groups $group]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  dict lappend groups [lindex $best 1] $iterm
  puts "[plain_name [$iterm getInst]] joins the local tree of [lindex $best 1]"
}
dict unset groups other

# Hang each group on its tap: a tile pin directly, a local tree through a
# driver of its own at the group's centre.
set local_nets {}
dict for {group iterms} $groups {
  switch -glob $group {
    tile_* { set column [string range $group 5 end] }
    engine_* { set column [string range $group 7 end] }
    ingress { set column 0 }
    egress { set column $last }
  }
  lassign [dict get $taps [expr {$group in {ingress egress} ? $group : $column}]] tap_x tap_net
  if {[string match tile_* $group]} {
    foreach iterm $iterms { $iterm connect $tap_net }
    continue
  }
  lassign [centre $iterms] x y
  set net [clock_buffer clock_$group $spine_cell $x [expr {($y / $row_height) * $row_height}] $tap_net]
  foreach iterm $iterms { $iterm connect $net }
  dict set local_nets $group $net
  puts [format "local tree %s: %d loads, driver at (%.1f, %.1f) um, tap %d" $group [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $column]
}

# Build the local trees in two passes: first the trees behind the clock
# gates, then the trees from each driver to its gates and ungated
# registers, which the tree builder balances against the time behind the
# gates. Built in one pass, the trees behind the gates were not counted,
# and an engine's registers spread over 300 ps at SS.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
# Keep the trees in LVT: built from nets rather than from the clock, the
# tree builder sized its leaf drivers up to the kit's SLVT BUFx12f, which
# raised the clock's power by a fifth.
set tree_options [list -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$::env(ROUTER_CTS_ARGS)]
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL BUFx12f_* BUFx16f_* BUFx24_*}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net [dict values $local_nets] { $net getName }] {*}$tree_options
unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL BUFx12f_* BUFx16f_* BUFx24_*}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the registers that a clock net reaches through buffers and gates.
proc clock_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Return the mean clock arrival of a column's member at each corner, in ps:
# a tile's registers are its pin plus its own insertion from its timing
# view, a local tree's are every register behind its driver.
set insertion [tile_insertion]
proc group_arrival {member} {
  lassign [dict get $::members $member] column load
  set inst [$load getInst]
  if {[[$inst getMaster] getName] eq "ppe_tile"} {
    set pins [list [get_pins [plain_name $inst]/clk]]
    set extra $::insertion
  } else {
    set pins [lmap register [clock_registers [[$inst findITerm Y] getNet]] { get_pins [plain_name $register]/CLK }]
    set extra [dict map {corner value} $::insertion { expr {0.0} }]
  }
  set found {}
  foreach corner $::corners {
    set sum 0.0
    foreach pin $pins {
      lassign [clock_arrival $pin $corner] early late
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    dict set found $corner [expr {$sum / [llength $pins] + [dict get $extra $corner]}]
  }
  return $found
}

# Put a chain of buffers in front of a member of a column (a tile pin or a
# local tree's driver), next to that load, replacing any chain that the
# member had. Next to the load, every buffer of the chain drives a short
# wire, so each adds about the same delay.
proc set_chain {member count} {
  lassign [dict get $::members $member] column load
  lassign [dict get $::taps [expr {$member in {ingress egress} ? $member : $column}]] tap_x tap_net
  set step 1
  while {[set cell [$::block findInst clock_${member}_delay_$step]] ne "NULL"} {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr step
  }
  set ::spine_cells [lsearch -all -inline -not -glob $::spine_cells clock_${member}_delay_*]
  set box [[$load getInst] getBBox]
  if {[[[$load getInst] getMaster] getName] eq "ppe_tile"} {
    set pin_box [$load getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$box yMax] + $::row_height}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] + $::row_height}]
  }
  set net $tap_net
  for {set step 1} {$step <= $count} {incr step} {
    set net [clock_buffer clock_${member}_delay_$step $::chain_cell $x $y $net]
  }
  $load disconnect
  $load connect $net
}

# The members of each column: the tile's clock pin and each local tree's
# driver input, with the group whose registers they clock.
set members [dict create]
dict for {group iterms} $groups {
  if {[string match tile_* $group]} {
    dict set members $group [list [string range $group 5 end] [lindex $iterms 0]]
  } else {
    set column [expr {$group eq "ingress" ? 0 : $group eq "egress" ? $last : [string range $group 7 end]}]
    dict set members $group [list $column [[$block findInst clock_$group] findITerm A]]
  }
}

proc chain_length {member} {
  set count 0
  while {[$::block findInst clock_${member}_delay_[expr {$count + 1}]] ne "NULL"} { incr count }
  return $count
}

# Return the delay that one more chain buffer adds at each corner, from
# the second buffer of a chain that has one, else a first guess. The first
# buffer of a chain also unloads the tap, so it is no measure.
set step [dict filter [dict create SS 20.0 TT 15.0 FF 12.0] key {*}$corners]
proc measure_step {} {
  set found {}
  foreach member [dict keys $::members] {
    if {[chain_length $member] < 2} continue
    foreach corner $::corners {
      lassign [clock_arrival [get_pins clock_${member}_delay_1/Y] $corner] early_in late_in
      lassign [clock_arrival [get_pins clock_${member}_delay_2/Y] $corner] early_out late_out
      dict lappend found $corner [expr {($early_out + $late_out - $early_in - $late_in) / 2}]
    }
  }
  if {[dict size $found]} {
    set ::step [dict map {corner values} $found { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  }
}

# The designed offsets of some groups from their column, in ps at SS and
# scaled to the other corners as the tile's own insertion scales.
set offsets [dict create]
foreach {member offset} $::env(TOP_CLOCK_OFFSETS) {
  dict set offsets $member [dict map {corner value} $insertion { expr {$offset * $value / [dict get $insertion SS]} }]
}

# Set the delay of each tap's loads so that every member of a column meets
# the one that comes latest without a chain, at both corners, plus its
# designed offset. Each pass measures the arrivals and moves each chain by
# the count that leaves the smallest gap at either corner; the last pass
# only reports.
set natural [dict create]
dict for {member info} $members {
  dict set natural $member [group_arrival $member]
  if {![dict exists $offsets $member]} {
    dict set offsets $member [dict map {corner value} $insertion { expr {0.0} }]
  }
}
set base [dict create]
dict for {member info} $members {
  set column [lindex $info 0]
  set free [dict map {corner value} [dict get $natural $member] { expr {$value - [dict get $offsets $member $corner]} }]
  if {![dict exists $base $column] || [dict get $free SS] > [dict get $base $column SS]} {
    dict set base $column $free
  }
}

# Align every column to the latest one. Each column's own base follows the
# slowest local tree in it, so columns came out up to 27 ps apart at SS, and
# the mean arrival that the port budgets count from moved with them.
set latest {}
dict for {column free} $base {
  if {$latest eq "" || [dict get $free SS] > [dict get $latest SS]} { set latest $free }
}
dict for {column free} $base {
  dict set base $column $latest
}
puts "columns aligned at [join [lmap {corner value} $latest { format "%s %.1f ps" $corner $value }] ", "]"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTE_ADJUSTMENT)
for {set pass 1} {$pass <= 4} {incr pass} {
  measure_step
  if {$pass > 1} { global_route -start_incremental }
  set moved 0
  dict for {member info} $members {
    set count [chain_length $member]
    set now [group_arrival $member]
    set aim [dict map {corner value} [dict get $base [lindex $info 0]] { expr {$value + [dict get $offsets $member $corner]} }]
    set gap [dict map {corner value} $aim { expr {$value - [dict get $now $corner]} }]
    set best {}
    for {set total 0} {$total <= 20} {incr total} {
      set left 0
      dict for {corner value} $gap {
        set left [expr {max($left, abs($value - ($total - $count) * [dict get $step $corner]))}]
      }
      if {$best eq "" || $left < [lindex $best 1]} { set best [list $total $left] }
    }
    lassign $best total left
    puts [format "pass %d: %s aims %+.1f ps at SS from its column with %d chain buffers, gap %s ps, then %.1f ps" $pass $member \
      [dict get $offsets $member SS] $total \
      [join [lmap {corner value} $gap { format %s=%.1f $corner $value }] " "] $left]
    if {$pass < 4 && $total != $count} {
      set_chain $member $total
      incr moved
    }
  }

  # Judge the chains on the global routes from the second pass on, since
  # placement's estimate of the long clock wires was up to 40 ps off the
  # routes at SS, the ends most.
  if {$pass == 1} {
    global_route
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  if {!$moved && $pass > 1} break
}
puts "chain buffer: [join [lmap {corner value} $step { format "%s %.1f ps" $corner $value }] ", "]"

# Keep the drawn distribution from the repairs: the spine, the chains and
# the local trees' drivers, but not the nets that the tree builder made.
foreach name $spine_cells {
  set_dont_touch [get_cells $name]
  if {![dict exists $local_nets [string range $name 6 end]]} {
    set_dont_touch [get_nets ${name}_out]
  }
}
foreach member [dict keys $members] {
  puts [format "arrival %-10s %s" $member [join [lmap {corner value} [group_arrival $member] { format "%s %.1f" $corner $value }] ", "]]
}

# Tell whether a clock net lies behind a clock gate.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  return 0
}

# Clock each SRAM from the leaf of the nearest engine register on the
# free-running clock, so that it is clocked with the registers that feed
# and capture it. A leaf behind a clock gate would stop the SRAM whenever
# that gate is closed.
foreach {ram old} $ram_clocks {
  set pin [$ram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [lsearch -exact $rams $ram]
  set best {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string first "g_column\[$column\].u_lookup." [plain_name $inst]] != 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [behind_gate [$clock getNet]]} continue
    set other [$inst getBBox]
    set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$clock getNet]]
    }
  }
  if {$best eq ""} { error "no engine register to clock [$ram getName] from" }

  # Give the SRAM a buffer of its own at its pin, because the SRAM's clock
  # pin on the leaf net itself slowed the leaf's edges to 76 ps at TT. Feed
  # it from TOP_SRAM_CLOCK_LEVELS levels above the leaf, so that the SRAM is
  # clocked that many tree stages ahead of the engine registers: its inputs
  # need 50 ps of hold, which took about 4,000 hold buffers in the engine
  # band when the SRAM was clocked with the registers, while its read path
  # and its inputs have setup to spare.
  set leaf [[[lindex $best 1] getFirstOutput] getInst]
  set source [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $::env(TOP_SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [string match clock_* [[$driver getInst] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set cell [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$column"]
  [$cell findITerm A] connect $source
  set net [odb::dbNet_create $block "sram_clock_$column"]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $pin connect $net
  $cell setLocation $x [expr {[$box yMin] - [microns 3.0]}]
  $cell setPlacementStatus PLACED
  puts [format "%s clock from a buffer on %s, %d levels above %s, whose leaf reaches a register %.1f um away" \
    [plain_name $ram] [$source getName] $level [$leaf getName] [expr {double([lindex $best 0]) / $dbu}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
tiles_as_cover
detailed_placement
tiles_as_block

# count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_clock_balance $reports/10_tree_balance.txt
report_boundary_hold $reports/10_tree_boundary_hold.txt
report_stage 10_tree

# Repair setup at both corners. Hold is repaired once, on the global
# routes of the next stage: repaired here on placement's estimate as well,
# it took about 3,000 cells of which the routes showed many to be needless.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
puts "setup repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
tiles_as_cover
detailed_placement
check_placement -verbose -report_file_name $reports/10_check_placement.rpt
tiles_as_block
global_connect

estimate_parasitics -placement
report_boundary_hold $reports/10_cts_boundary_hold.txt
report_stage 10_cts

write_db $results/10_cts.odb
write_def $results/10_cts.def
