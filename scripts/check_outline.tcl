# Tile outline check

# usage: OUTLINE_LEFS="TECH.lef CELLS.lef ..." OUTLINE_DEF=placed.def openroad -exit scripts/check_outline.tcl
# A cell may lie in a tile's notch, inside the tile's bounding box, so the
# check uses the OVERLAP shapes of each block, not its outline.
foreach lef $env(OUTLINE_LEFS) {
  read_lef $lef
}
read_def $env(OUTLINE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# collect the L of every placed block from its OVERLAP obstructions
set shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getType] ne "OVERLAP"} {
      continue
    }

    # turn the shape by the instance's orientation; tiles are never rotated
    set x1 [$obs xMin]
    set x2 [$obs xMax]
    set y1 [$obs yMin]
    set y2 [$obs yMax]
    switch $orient {
      R0 { }
      MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      default {
        puts "check_outline: FAIL, [$inst getName] is turned $orient"
        exit 1
      }
    }
    set box [list [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
    lappend shapes [list [$inst getName] {*}$box]
  }
}
puts "check_outline: [llength $shapes] OVERLAP shapes on the placed blocks"
if {![llength $shapes]} {
  puts "check_outline: FAIL, no block has an OVERLAP outline"
  exit 1
}

# find every other cell that enters one of them
set inside 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr inside
      if {$inside <= 10} {
        puts [format "  %s (%s) at %.3f %.3f lies inside %s" [$inst getName] [[$inst getMaster] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $name]
      }
      break
    }
  }
}

if {$inside} {
  puts "check_outline: FAIL, $inside of $cells cells lie inside a tile's L"
  exit 1
}
puts "check_outline: PASS, none of $cells cells lies inside a tile's L"
