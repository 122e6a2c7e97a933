# Top timing and slew ECO on the routed database

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports

# time the routed top on its extracted wires at both corners
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $results/12_route.spef
}
read_top_constraints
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

# Repair slew and capacitance, then setup, then hold with scan_en free and
# the kit's hold buffers, as in the global route stage. The hold margin is
# twice the flow's, since these repairs are timed on the router's own
# extraction rather than sign-off's.
remove_fillers
global_route -start_incremental
tiles_as_cover
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
free_scan_enable
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin [expr {2 * $::env(TOP_HOLD_MARGIN)}] -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
set_dont_use {HB*xp67_ASAP7_75t_L}
set_case_analysis 0 [get_ports scan_en]
repair_design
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

# refill the rows, with the tiles as covers as in the route stage
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose -report_file_name $reports/12_eco_check_placement.rpt
tiles_as_block
global_connect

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
detailed_route -output_drc $reports/12_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -or_seed 1 -verbose 1

write_db $results/12_eco.odb
write_def $results/12_eco.def
