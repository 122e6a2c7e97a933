# Top power grid

source $::env(TOP_SCRIPTS)/load.tcl

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lift the tiles off the die while the core grid is drawn, because the
# router draws no rails on rows that lie wholly inside a block's bounding
# box, and every notch row does. The tiles' grid joins in a second pass.
set lifted [microns [expr {2 * $::env(TOP_HEIGHT)}]]
foreach tile $tiles {
  $tile setPlacementStatus PLACED
  $tile setLocation [[$tile getBBox] xMin] $lifted
  $tile setPlacementStatus FIRM
}

define_pdn_grid -name top -voltage_domains CORE

# follow the rows on M1 and M2 in the notches, the margin and the ends
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# strap M7 in pairs every 1.6 um, M8 and M9 in pairs every 6 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.1
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# Space the cuts of the via arrays under the wide straps: at the default
# 66 nm pitch the V6 arrays broke the deck's 45 nm cut spacing (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM's M4 stripes with M5 straps in the pin-free channels of
# its abstract. M5 and M7 both run north, and the 6 um channels do not
# line up with the 1.6 um M7 pairs, so M6 straps across the SRAM join them.
define_pdn_grid -name ram -macro -cells fakeram_256x128 -halo {2 2 2 1} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.264 -pitch 6.0 -offset 2.748

# Strap the middle channel too, where the drop analysis draws the SRAM's
# current: from the regular pairs, 3 um off, its M4 stripes read 12.9 mV.
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.264 -pitch 6.0 -offset 41.748 -number_of_straps 1
add_pdn_stripe -grid ram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Take the M7 strap along the east edge off with its via stacks. Its M4
# landings ended 30 nm short of the egress pins, which broke the end-of-line
# keep-out of every pin there. The rails reach the straps further west.
set edge [expr {[[$block getDieArea] xMax] - [microns 1.0]}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $edge} continue
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2}} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed strap and via shapes along the east edge"

# join the tiles' M6 pins to the M7 straps already drawn
foreach tile $tiles {
  $tile setPlacementStatus PLACED
  $tile setLocation [[$tile getBBox] xMin] 0
  $tile setPlacementStatus FIRM
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drawn -existing
define_pdn_grid -name tile -macro -cells ppe_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Take off the narrow V6 arrays that the SRAM grid stacks where one of its
# M5 straps lies under an M7 strap, beside the full array of the same M6 and
# M7 crossing. The two arrays' cuts stood 34 nm apart, and the deck wants
# 45 nm (V6.S.1-2-3).
set removed 0
foreach net {VDD VSS} {
  set full {}
  set narrow {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {![string match via6_7_* [[$box getBlockVia] getName]]} continue
      if {[$box getDX] >= [microns 0.5]} { dict lappend full [$box yMin] $box } else { lappend narrow $box }
    }
  }
  foreach box $narrow {
    if {![dict exists $full [$box yMin]]} continue
    foreach other [dict get $full [$box yMin]] {
      if {[$other xMin] <= [$box xMax] && [$other xMax] >= [$box xMin]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "removed $removed V6 arrays beside a full array"

# check both rails
set open 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/grid_$net.rpt} message]} {
    puts "check_power_grid $net: FAIL, $message"
    incr open
  } else {
    puts "check_power_grid $net: PASS"
  }
}

# List each bump's feed points for the drop check: every crossing of an M9
# strap with an M8 strap of its rail under the 20 um pad. VDD bumps sit at
# y = 25 um and VSS bumps at y = 75 um, every 50 um from x = 25 um.
set pad [microns 10.0]
set feeds [open $results/ppe_top_bumps.toml w]
puts $feeds "# Bump feed points of the top's grid for the drop check."
puts $feeds "# Generated by flow/top/grid.tcl; make top-bumps copies it into signoff/."
puts $feeds "\[power\]"
foreach net {VDD VSS} row {25.0 75.0} {
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} { dict lappend straps $layer $box }
    }
  }
  set points {}
  for {set x 25.0} {$x < $::env(TOP_WIDTH)} {set x [expr {$x + 50.0}]} {
    set x1 [expr {[microns $x] - $pad}]
    set x2 [expr {[microns $x] + $pad}]
    set y1 [expr {[microns $row] - $pad}]
    set y2 [expr {[microns $row] + $pad}]
    foreach vertical [dict get $straps M9] {
      foreach horizontal [dict get $straps M8] {
        set cx [expr {([$vertical xMin] + [$vertical xMax]) / 2}]
        set cy [expr {([$horizontal yMin] + [$horizontal yMax]) / 2}]
        if {$cx < $x1 || $cx > $x2 || $cy < $y1 || $cy > $y2} continue
        if {$cy < [$vertical yMin] || $cy > [$vertical yMax] || $cx < [$horizontal xMin] || $cx > [$horizontal xMax]} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      }
    }
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points under its bumps"
}
close $feeds

write_db $results/6_grid.odb
if {$open} {
  error "the grid leaves supply shapes or pins unconnected"
}
