# Tile timing ECO on the routed database

source $::env(TILE_SCRIPTS)/load.tcl
source $::env(TILE_SCRIPTS)/reports.tcl
set reports $results/reports

# time the routed tile on its extracted wires at both corners
set_routing_layers -signal M2-M6 -clock M4-M6
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $results/12_route.spef
}
read_tile_constraints
report_stage 12_eco_before

# Note each net's pins and places and each cell's master, so that after the
# repair only the nets whose pins changed lose their wires and only new or
# resized cells move.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

# Repair setup with scan_en free, then hold, on the extracted wires. Hold is
# repaired here and not on the global routes, because the estimate of a weak
# hold cell on a long wire there padded the input paths by up to 35 ps more
# than their extraction needs, which setup then lost.
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Repair the functional paths first, with scan_en held low. The shift paths
# stay inside the margin, and a repair led by them stops before it reaches
# the functional paths that the global route's repair left short.
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN)

free_scan_enable
repair_design
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN)

# Keep the port buffers as they are while hold is repaired. Turned into weak
# hold cells on their long wires, they padded the input paths by up to 35 ps
# more than the margin, against 10 ps or so for a hold cell of its own.
set port_buffers [get_cells -of_objects [get_nets -of_objects [get_ports -filter "direction == input"]] -filter "ref_name =~ BUF*"]
puts "[llength $port_buffers] port buffers kept during hold repair"
set_dont_touch $port_buffers
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) {*}$::env(ROUTER_HOLD_ARGS)
set_dont_use {HB*xp67_ASAP7_75t_L}
unset_dont_touch $port_buffers
set_case_analysis 0 [get_ports scan_en]
puts "the repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize only new and resized cells: lock the rest while the placer runs.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "[expr {[llength [$block getInsts]] - [llength $held]}] cells free to move during legalization"

# refill the rows
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# take the wires off the nets whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "$changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt

# route the changed nets
detailed_route -output_drc $reports/12_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -or_seed 1 -verbose 1

write_db $results/12_eco.odb
write_def $results/12_eco.def
