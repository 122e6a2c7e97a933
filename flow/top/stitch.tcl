# Top scan stitch by location

source $::env(TOP_SCRIPTS)/load.tcl

set chains $::env(TOP_SCAN_CHAINS)

# Sort the top's scan flops by unit: each column's engine and d3 go to its
# own chain, the ingress and the west reset registers to chain 0, and the
# egress and the east reset registers are shared out by height afterwards.
# The west half's columns run ahead of tile 0 and the east half's behind
# tile 7, so that no chain hops from tile 7 to the west end. Such hops of
# 1,000 to 1,190 um missed setup by 48 to 71 ps, most of it variation on
# two far branches of the clock tree.
set own {}
set west {}
set west_resets {}
set east {}
for {set k 0} {$k < $chains} {incr k} { dict set own $k {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[regexp {^g_column\[([0-9]+)\]\.} $name -> column]} {
    dict lappend own $column $flop
  } elseif {[regexp {^u_ingress\.} $name]} {
    lappend west $flop
  } elseif {[regexp {^(u_reset_d1|u_reset_d2_west|u_reset_d3_ingress)\.} $name]} {
    lappend west_resets $flop
  } elseif {[regexp {^(u_egress|u_reset_d2_east|u_reset_d3_egress)\.} $name]} {
    lappend east $flop
  } else {
    error "scan flop $name belongs to no chain"
  }
}

# Share the egress out so that the chains come out about equal, with at
# least a few egress flops at the end of each, because scan_out is a timed
# output in the functional mode too and must start beside the east pins.
# The shares are bands of height, so that each is compact.
set tail 32
set west_count [expr {[llength $west] + [llength $west_resets]}]
set total [expr {[llength $east] + $west_count}]
dict for {k flops} $own { incr total [llength $flops] }
set share [expr {($total + $chains - 1) / $chains}]
while 1 {
  set wants [lmap k [dict keys $own] { expr {max($tail, $share - [llength [dict get $own $k]] - ($k ? 0 : $west_count))} }]
  if {[tcl::mathop::+ {*}$wants] <= [llength $east]} break
  incr share -1
}
set east [lsort -real -index 2 [lsort -real -index 1 $east]]
set next 0
set fill {}
for {set k 0} {$k < $chains} {incr k} {
  set want [expr {$k == $chains - 1 ? [llength $east] - $next : [lindex $wants $k]}]
  dict set fill $k [lrange $east $next [expr {$next + $want - 1}]]
  incr next $want
}

# Order flops west to east in columns of 2 um, up and down in turn.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / 2.0)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Thread the flops onto a chain from the net at (x, y), and return the
# chain's last net and its length in um.
proc thread {order previous last_x last_y} {
  set length 0.0
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  list $previous $length
}

# Run each chain of the west half from its port through its own flops into
# tile 0. The port meets an ingress flop or an engine flop first, because
# the reset registers in the margin are clocked too far from the mean for
# a port register.
set first_tile [lindex $tiles 0]
set ahead {}
for {set k 0} {$k < $chains / 2} {incr k} {
  set flops [dict get $own $k]
  if {$k == 0} {
    set order [concat [serpentine $west] [serpentine [concat $west_resets $flops]]]
  } else {
    set order [serpentine $flops]
  }
  dict set own $k {}
  set tile_in [$first_tile findITerm "scan_in\[$k\]"]
  set port [$block findBTerm "scan_in\[$k\]"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  $tile_in disconnect
  lassign [thread $order [$port getNet] [expr {[$port_box xMin] / double($dbu)}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] net length
  $tile_in connect $net
  dict set ahead $k [list $order $length]
  puts "chain $k: [llength $order] top flops ahead of tile 0, [format %.0f $length] um"
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set last_tile [lindex $tiles end]
set report [open $results/scan_chains.txt w]
puts $report "chain\ttop_flops\tinverted\tlength_um\tfirst\tlast"
for {set k 0} {$k < $chains} {incr k} {
  # Take the column's own flops east to west, so that the hop from tile 7,
  # whose scan output is slow, is the short one, and the long hop back east
  # starts at a flop. The west half's columns have none left here.
  set order [concat [lreverse [serpentine [dict get $own $k]]] [serpentine [dict get $fill $k]]]

  # Give tile 7's scan output a buffer at its pin, which starts the top's
  # part. Repair can buffer the long way on from a cell, not from a pin of
  # the tile, which has no timing view yet.
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set tile_out [$last_tile findITerm "scan_out\[$k\]"]
  if {[$tile_out getNet] ne $port_net} {
    error "tile 7's scan_out\[$k\] does not drive the port scan_out\[$k\]"
  }
  $tile_out disconnect
  set tile_net [odb::dbNet_create $block "scan_tile_$k"]
  $tile_out connect $tile_net
  set cell [odb::dbInst_create $block $buffer "scan_tile_buffer_$k"]
  [$cell findITerm A] connect $tile_net
  set previous [odb::dbNet_create $block "scan_top_$k"]
  [$cell findITerm Y] connect $previous
  set box [$tile_out getBBox]
  $cell setLocation [$box xMax] [$box yMin]
  $cell setPlacementStatus PLACED
  [$block findGroup egress] addInst $cell

  # run the chain through the top's flops
  set box [$tile_out getBBox]
  lassign [thread $order $previous [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] previous length

  # drive the port from the last flop through a buffer beside it
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $port_net
  set last [lindex $order end 0]
  $cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $cell setPlacementStatus PLACED
  set group [$last getGroup]
  if {$group ne "NULL"} { $group addInst $cell }

  set count [llength $order]
  set first [lindex $order 0 0]
  if {[dict exists $ahead $k]} {
    lassign [dict get $ahead $k] before before_length
    set count [expr {$count + [llength $before]}]
    set length [expr {$length + $before_length}]
    set first [lindex $before 0 0]
  }
  set flips [expr {$count % 2}]
  puts $report "$k\t$count\t$flips\t[format %.0f $length]\t[plain_name $first]\t[plain_name $last]"
  puts "chain $k: $count top flops, [llength $order] after tile 7, [format %.0f $length] um, [expr {$flips ? "inverted" : "upright"}]"
}
close $report

# tie the new buffers to the supplies
global_connect

write_db $results/8_stitch.odb
