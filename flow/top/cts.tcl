# Top clock tree and repair

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# Build and time the tree with the tiles as blocks, so that its wires are
# priced around the tiles as the router will lay them. With the tiles as
# covers, the tree was balanced over wires that crossed the tiles, and once
# routed the far branch into engine 3 clocked its registers up to 150 ps
# late. The tiles become covers only while cells are legalized.
tiles_as_block

# Price clock wires as M5, where the tree is routed, not at the
# platform's average of the stack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Drop the fences, which served placement, so that the tree's buffers and
# the repair's cells go next to their loads. Kept out of the fences, the
# leaves stood in the margin up to 90 um from their registers, with 178 ps
# of clock slew at TT.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off the clock while the tree is built. The tree
# builder would put them on a macro tree of their own, clocked well ahead
# of the engine registers that they exchange data with.
set ram_clocks {}
foreach ram $rams {
  set pin [$ram findITerm clk]
  lappend ram_clocks $ram [$pin getNet]
  $pin disconnect
}

# Build one tree from the port to the top's registers and the tiles' clock
# pins. Each tile pin counts with the tile's own insertion delay from its
# timing view, so the tree balances the registers inside the tiles with
# the engines, ingress and egress.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$::env(ROUTER_CTS_ARGS)

# Tell whether a clock net lies behind a clock gate.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  return 0
}

# Clock each SRAM from the leaf of the nearest engine register on the
# free-running clock, so that it is clocked with the registers that feed
# and capture it. A leaf behind a clock gate would stop the SRAM whenever
# that gate is closed.
foreach {ram old} $ram_clocks {
  set pin [$ram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [lsearch -exact $rams $ram]
  set best {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string first "g_column\[$column\].u_lookup." [plain_name $inst]] != 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [behind_gate [$clock getNet]]} continue
    set other [$inst getBBox]
    set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$clock getNet]]
    }
  }
  if {$best eq ""} { error "no engine register to clock [$ram getName] from" }

  # Give the SRAM a buffer of its own at its pin, because the SRAM's clock
  # pin on the leaf net itself slowed the leaf's edges to 76 ps at TT. Feed
  # it from TOP_SRAM_CLOCK_LEVELS levels above the leaf, so that the SRAM is
  # clocked that many tree stages ahead of the engine registers: its inputs
  # need 50 ps of hold, which took about 4,000 hold buffers in the engine
  # band when the SRAM was clocked with the registers, while its read path
  # and its inputs have setup to spare.
  set leaf [[[lindex $best 1] getFirstOutput] getInst]
  set source [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $::env(TOP_SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set cell [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$column"]
  [$cell findITerm A] connect $source
  set net [odb::dbNet_create $block "sram_clock_$column"]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $pin connect $net
  $cell setLocation $x [expr {[$box yMin] - [microns 3.0]}]
  $cell setPlacementStatus PLACED
  puts [format "%s clock from a buffer on %s, %d levels above %s, whose leaf reaches a register %.1f um away" \
    [plain_name $ram] [$source getName] $level [$leaf getName] [expr {double([lindex $best 0]) / $dbu}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
tiles_as_cover
detailed_placement
tiles_as_block

# count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_clock_balance $reports/10_tree_balance.txt
report_boundary_hold $reports/10_tree_boundary_hold.txt
report_stage 10_tree

# Repair setup at both corners, then hold with a margin, using the kit's
# hold buffers. The scan_en tree is kept from repair, as at placement.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set cells_setup [llength [$block getInsts]]
free_scan_enable
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
set_dont_use {HB*xp67_ASAP7_75t_L}
set_case_analysis 0 [get_ports scan_en]
set cells_hold [llength [$block getInsts]]
puts "setup repair added [expr {$cells_setup - $cells_before}] cells, hold repair [expr {$cells_hold - $cells_setup}]"
tiles_as_cover
detailed_placement
check_placement -verbose -report_file_name $reports/10_check_placement.rpt
tiles_as_block
global_connect

estimate_parasitics -placement
report_boundary_hold $reports/10_cts_boundary_hold.txt
report_stage 10_cts

write_db $results/10_cts.odb
write_def $results/10_cts.def
