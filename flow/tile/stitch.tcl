# Tile scan stitch by location

source $::env(TILE_SCRIPTS)/load.tcl

set chains $::env(TILE_SCAN_CHAINS)

# Measure each flop's height as a share of the tile's height at its x, so
# that bands of equal share run the length of the L from west to east.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set height [expr {$x < $notch_x ? $tile_height : $notch_y}]
  lappend flops [list $inst $x $y [expr {$y / $height}]]
}
set flops [lsort -real -index 3 $flops]
set count [llength $flops]
puts "stitching $count flops into $chains chains"

# Order each band in columns of 2 um, up and down in turn.
proc band_order {band} {
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {int($x / 2.0)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $results/scan_chains.txt w]
puts $report "chain\tflops\tinverted\tlength_um\tfirst\tlast"
for {set k 0} {$k < $chains} {incr k} {
  set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set order [band_order $band]

  # feed the first flop from scan_in
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0.0
  set last_x 0.0
  set last_y [lindex $order 0 2]
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # drive scan_out through a buffer in place of its tie cell
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $net
  set last [lindex $order end 0]
  $cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $cell setPlacementStatus PLACED

  set flips [expr {[llength $order] % 2}]
  puts $report "$k\t[llength $order]\t$flips\t[format %.0f $length]\t[[lindex $order 0 0] getName]\t[$last getName]"
  puts "chain $k: [llength $order] flops, [format %.0f $length] um, [expr {$flips ? "inverted" : "upright"}]"
}
close $report

# tie the new buffers to the supplies
global_connect

write_db $results/8_stitch.odb
