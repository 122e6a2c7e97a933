# Top floorplan

source $::env(TOP_SCRIPTS)/load.tcl

# make the strip with rows over all of it
set die_width $::env(TOP_WIDTH)
set die_height $::env(TOP_HEIGHT)
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, notch corner at (%.3f, %.3f)" \
  $die_width $die_height [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
  [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# place the tiles in one row at the bump step
set column 0
foreach tile $tiles {
  $tile setOrient R0
  $tile setLocation [tile_x $column] 0
  $tile setPlacementStatus FIRM
  incr column
}

# Put each SRAM upright in its tile's notch, centred along it with its pins
# on M5 tracks, and as high as whole rows allow.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set m5_pitch [microns 0.048]
set row_height [microns 0.27]
set ram_dx [expr {$notch_x + ($tile_width - $notch_x - $ram_width) / 2}]
set ram_dx [expr {($ram_dx / $m5_pitch) * $m5_pitch}]
set ram_y [expr {(($tile_height - $ram_height) / $row_height) * $row_height}]
set column 0
foreach ram $rams {
  $ram setOrient R0
  $ram setLocation [expr {[tile_x $column] + $ram_dx}] $ram_y
  $ram setPlacementStatus FIRM
  incr column
}
puts [format "SRAM %.3f um into the tile, at y %.3f um" [expr {double($ram_dx) / $dbu}] [expr {double($ram_y) / $dbu}]]

# Collect the keep-outs: each tile's L, the channels between tiles and each
# SRAM with its halo. The north halo is 1 um, because the SRAM has no pins
# there and the spine margin runs above it.
set halo [microns $::env(TOP_RAM_HALO)]
set halo_north [microns $::env(TOP_RAM_HALO_NORTH)]
# Each L grows by one row and by an M7 strap's width, to keep the rails'
# via stacks clear of the tile's pins and obstructions.
set clear_x [microns 0.6]
set clear_y [microns 0.27]
set keepouts {}
set columns [llength $tiles]
for {set column 0} {$column < $columns} {incr column} {
  foreach box [tile_l_boxes $column] {
    lassign $box x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $clear_x}] [expr {max(0, $y1 - $clear_y)}] [expr {$x2 + $clear_x}] [expr {$y2 + $clear_y}]]
  }
  if {$column + 1 < $columns} {
    lappend keepouts [list [expr {[tile_x $column] + $tile_width}] 0 [tile_x [expr {$column + 1}]] $tile_height]
  }
  set x [expr {[tile_x $column] + $ram_dx}]
  lappend keepouts [list [expr {$x - $halo}] [expr {$ram_y - $halo}] \
    [expr {$x + $ram_width + $halo}] [expr {$ram_y + $ram_height + $halo_north}]]
}

# cut the rows around the keep-outs
proc cut_rows {box} {
  lassign $box x1 y1 x2 y2
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $x1 || [$bounds xMin] >= $x2 || [$bounds yMax] <= $y1 || [$bounds yMin] >= $y2} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
foreach box $keepouts {
  cut_rows $box
}

# Drop row pieces under 14 um, because the taps can't reach them.
set shortest [microns 14.0]
set dropped 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds xMax] - [$bounds xMin] < $shortest} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "[llength [$block getRows]] row pieces, $dropped short pieces dropped"

# block the keep-outs for the placer
foreach box $keepouts {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft 0
}

# Fence each engine into the band between its SRAM halo and the tile, and
# ingress and egress into the ends next to their pins.
proc fence {name box prefix} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [string first $prefix [plain_name $inst]] != 0} continue
    $group addInst $inst
    incr count
  }
  if {!$count} { error "no cells under $prefix for region $name" }
  lassign $box x1 y1 x2 y2
  puts [format "region %s: %d cells in (%.3f %.3f) (%.3f %.3f)" $name $count \
    [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}] [expr {double($x2) / $::dbu}] [expr {double($y2) / $::dbu}]]
}
for {set column 0} {$column < $columns} {incr column} {
  set x [tile_x $column]
  fence engine_$column [list [expr {$x + $notch_x}] $notch_y [expr {$x + $tile_width}] [expr {$ram_y - $halo}]] \
    "g_column\[$column\].u_lookup."
}

# Keep the ends' fences below the north margin, where the reset registers
# and the spines run from end to end.
set margin_y [expr {(($ram_y + $ram_height + $halo_north + $row_height - 1) / $row_height) * $row_height}]
fence ingress [list [$die xMin] [$die yMin] [tile_x 0] $margin_y] u_ingress.
fence egress [list [expr {[tile_x [expr {$columns - 1}]] + $tile_width}] [$die yMin] [$die xMax] $margin_y] u_egress.

# Synthesis names only registers and clock gates by hierarchy. Let each
# unnamed cell join a fence when every fenced cell that it shares a net
# with lies in that one fence, and repeat until no cell joins, so that the
# hash, compare and alignment logic follows its registers. Clock nets are
# too wide to say anything and are passed over, while the selects of 40 to
# 130 loads inside one unit count, or the inverters between them stay out.
# The named cells left outside (the reset registers) never join, because
# joins through them carry the synchronizer into an engine's fence.
set widest 256
for {set pass 1} {$pass <= 20} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string first . [plain_name $inst]] >= 0} continue
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} { dict set near [$group getName] $group }
      }
    }
    if {[dict size $near] == 1} {
      [lindex [dict values $near] 0] addInst $inst
      incr joined
    }
  }
  puts "pass $pass: $joined cells joined a fence"
  if {!$joined} break
}
foreach group [$block getGroups] {
  puts "fence [$group getName]: [llength [$group getInsts]] cells"
}

tiles_as_block
write_db $results/2_floorplan.odb
