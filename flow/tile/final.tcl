# Tile final database, netlist, abstract and parasitics

source $::env(TILE_SCRIPTS)/load.tcl
source $::env(TILE_SCRIPTS)/reports.tcl
set reports $results/reports

# Save the final database and its views before extraction, which drops
# the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/ppe_tile.v
write_abstract_lef -bloat_occupied_layers $results/abstract.lef

# Give the abstract the L as its obstruction, in place of the bounding box
# that the writer covers. On each layer the L takes in the strips between
# the notch edge and the tile's own obstruction, where the tile may route.
set obs "  OBS\n"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  append obs "    LAYER [[$box getTechLayer] getName] ;\n"
  append obs [format "      RECT 0 0 %.3f %.3f ;\n" $tile_width $y]
  append obs [format "      RECT 0 %.3f %.3f %.3f ;\n" $y $x $tile_height]
}
append obs "  END\n"
set file [open $results/abstract.lef]
set text [read $file]
close $file
if {![regsub {  OBS\n.*?\n  END\n} $text $obs text]} {
  error "no obstruction found in the written abstract"
}
set file [open $results/ppe_tile.lef w]
puts -nonewline $file $text
close $file

# check the final wires with the router's own rules, fixed wires included
drt::check_drc -output_file $reports/13_drc.rpt -fixed_pairs on -fixed_pairs_spacing on

# extract and time at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/ppe_tile.spef
read_spef $results/ppe_tile.spef
read_tile_constraints
report_stage 13_final

# time scan_en and the scan paths at the shift mode's budget too
free_scan_enable
report_stage 13_final_scan
