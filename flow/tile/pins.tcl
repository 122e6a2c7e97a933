# Tile pins

source $::env(TILE_SCRIPTS)/load.tcl

# Pick count tracks of a layer evenly from low to high, away from the M5
# straps: each pair and 0.3 um around it, one micron in every pitch.
proc pick_tracks {layer low high count} {
  set offset [dict get {M3 0.009 M4 0.012 M5 0.012} $layer]
  set pitch [dict get {M3 0.036 M4 0.048 M5 0.048} $layer]
  set free {}
  for {set k [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $k * $pitch <= $high} {incr k} {
    set at [expr {$offset + $k * $pitch}]
    set from_strap [expr {fmod($at - $::m5_strap_offset + 0.3 + $::m5_strap_pitch, $::m5_strap_pitch)}]
    if {$layer eq "M5" && $from_strap < 1.0} continue
    lappend free $at
  }
  if {[llength $free] < $count} { error "only [llength $free] $layer tracks from $low to $high for $count pins" }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $free [expr {int(($i + 0.5) * [llength $free] / $count)}]]
  }
  return $picked
}

proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -dictionary $names
}

# Keep pins 0.2 um deep, so that the end of a west-edge pin stays clear of
# the via pads under the first M5 strap (end-of-line keep-out on M4).
set depth 0.2

# put headers and scan on both ends of the lower strip at the same heights
set west [concat hdr_in_valid [port_bits hdr_in_data*] [port_bits scan_in*]]
set east [concat hdr_out_valid [port_bits hdr_out_data*] [port_bits scan_out*]]
set heights [pick_tracks M4 0.5 [expr {$notch_y - 0.5}] [llength $west]]
foreach in $west out $east y $heights {
  place_pin -pin_name $in -layer M4 -location "[expr {$depth / 2}] $y" -pin_size "$depth 0.024"
  place_pin -pin_name $out -layer M4 -location "[expr {$tile_width - $depth / 2}] $y" -pin_size "$depth 0.024"
}

# put the results on the west edge beside the previous notch
set results_in [concat res_valid res_hit [port_bits res_data*]]
set middle [expr {($notch_y + $tile_height) / 2}]
set heights [pick_tracks M4 [expr {$middle - 10}] [expr {$middle + 10}] [llength $results_in]]
foreach port $results_in y $heights {
  place_pin -pin_name $port -layer M4 -location "[expr {$depth / 2}] $y" -pin_size "$depth 0.024"
}

# put clock, reset and scan enable on the north edge of the entry column
set spines {rst_n clk scan_en}
set places [pick_tracks M5 [expr {$notch_x / 2 - 3}] [expr {$notch_x / 2 + 3}] 3]
foreach port $spines x $places {
  place_pin -pin_name $port -layer M5 -location "$x [expr {$tile_height - $depth / 2}]" -pin_size "0.024 $depth"
}

# put the keys on the south edge of the notch, inside the bounding box
set keys [concat [port_bits key_op*] [port_bits key_index*] [port_bits key_data*]]
set places [pick_tracks M5 [expr {$notch_x + 3}] [expr {$tile_width - 3}] [llength $keys]]
foreach port $keys x $places {
  place_pin -pin_name $port -layer M5 -location "$x [expr {$notch_y - $depth / 2}]" -pin_size "0.024 $depth"
}

write_db $results/5_pins.odb
