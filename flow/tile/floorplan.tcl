# Tile floorplan

source $::env(TILE_SCRIPTS)/load.tcl

# make the bounding box with rows over all of it
initialize_floorplan -die_area "0 0 $tile_width $tile_height" \
  -core_area "0 0 $tile_width $tile_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# cut the rows short under the notch
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y_dbu} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {$notch_x_dbu / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site 0 $y $orient HORIZONTAL $sites [$site getWidth]
}

# block the notch for cells and for tile wiring
set die [$block getDieArea]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu [$die xMax] [$die yMax]

# Start the wiring obstruction 0.1 um above the notch edge, so that the key
# pins on that edge keep their spacing to it. On M1 and M2 start it 0.1 um
# east of the entry column too, because the end of the top row's rail at
# the die's edge breaks the end-of-line keep-out at the obstruction's corner.
set gap [expr {round(0.1 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set x [expr {$layer in {M1 M2} ? $notch_x_dbu + $gap : $notch_x_dbu}]
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $x [expr {$notch_y_dbu + $gap}] [$die xMax] [$die yMax]
}
puts "notch from ($notch_x, $notch_y) to ($tile_width, $tile_height)"

write_db $results/2_floorplan.odb
