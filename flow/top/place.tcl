# Top global placement

source $::env(TOP_SCRIPTS)/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
tiles_as_cover

# Fix the reset registers in the north margin before the placer runs: the
# synchronizer at the rst_n pin, d1 beside it at the west end, each d2 at the
# middle of its half and each d3 above its unit. Their nets span the strip,
# and the placer would leave them in the middle of the die.
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set margin_y [expr {[[[lindex $rams 0] getBBox] yMax] + [microns $::env(TOP_RAM_HALO_NORTH)]}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box yMax] > $margin_y} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Put an instance on the free sites nearest to (x, y) in the margin rows
# and fix it there.
proc put_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $::margin_y} continue
    lappend rows [list [expr {abs([$box yMin] + $height / 2 - $y)}] $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $step) * $step}]
    for {set try 0} {$try < 400} {incr try} {
      set left [expr {$start + (($try % 2) ? 1 : -1) * (($try + 1) / 2) * $step}]
      set right [expr {$left + $width}]
      set bottom [$box yMin]
      set top [expr {$bottom + $height}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set clear 1
      foreach other $::taken {
        lassign $other x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend ::taken [list $left $bottom $right $top]
      puts [format "%s at (%.3f, %.3f)" [plain_name $inst] [expr {double($left) / $::dbu}] [expr {double($bottom) / $::dbu}]]
      return
    }
  }
  error "no free sites for [plain_name $inst] near ($x, $y)"
}

# Return the registers whose names begin with prefix, at least one.
proc registers {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {![llength $found]} { error "no register under $prefix" }
  return $found
}

set die_width [[$block getDieArea] xMax]
set east_end [expr {[tile_x [expr {[llength $tiles] - 1}]] + $tile_width}]
set reset_pin [[lindex [[$tile_master findMTerm rst_n] getMPins] 0] getBBox]
foreach inst [registers u_reset_sync.] {
  put_near $inst [microns 1.0] $spine_y
}
put_near [registers u_reset_d1.] [microns 4.0] $spine_y
put_near [registers u_reset_d2_west.] [expr {$die_width / 4}] $spine_y
put_near [registers u_reset_d2_east.] [expr {3 * $die_width / 4}] $spine_y
put_near [registers u_reset_d3_ingress.] [expr {[tile_x 0] / 2}] $spine_y
put_near [registers u_reset_d3_egress.] [expr {($east_end + $die_width) / 2}] $spine_y
for {set column 0} {$column < [llength $tiles]} {incr column} {
  put_near [registers "g_column\[$column\].u_reset_d3."] [expr {[tile_x $column] + [$reset_pin xMin]}] $spine_y
}

# place for short wires, the fences holding engines, ingress and egress
global_placement -density $::env(TOP_DENSITY) -random_seed 1

# Move each cell outside the fences to the middle of the pins that it
# connects to, a few times over. The placer starts these cells in the
# middle of the die, and there are too few of them to spread, so it leaves
# them where they started, however far their wires run.
set widest 32
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  lappend loose $inst
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $loose {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} continue
      set boxes {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lappend boxes [expr {[[[$other getInst] getMaster] isBlock] ? [$other getBBox] : [[$other getInst] getBBox]}]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      foreach box $boxes {
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
puts "moved [llength $loose] cells outside the fences to their pins"

tiles_as_block
write_db $results/7_place.odb
