# Top stage reports

# Read the constraints. Behind the clock tree their port budgets count from
# the registers' mean arrival, so a stage after the tree reads them once its
# wires are priced.
set ::clock_tree_built [info exists ::env(TOP_TREE_BUILT)]
proc read_top_constraints {} {
  read_sdc $::env(TOP_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Free scan_en for hold repair, with the shift mode's budget, so that the
# scan hops and scan_en itself get their hold padding. Setup stays with the
# functional constant, since the tree of scan_en has the shift period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Return the early and late clock arrival at a pin in one corner, in ps.
proc clock_arrival {pin corner} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  sta::with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Read the tile's internal insertion delay of each corner, the mean of its
# early and late clock tree paths, as scripts/clock_insertion.py gives it.
proc tile_insertion {} {
  set found {}
  set file [open $::env(TOP_TILE_INSERTION)]
  foreach line [split [read $file] \n] {
    if {[regexp {^ppe_tile_(\w+)\.lib\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> corner early late mean]} {
      dict set found $corner $mean
    }
  }
  close $file
  return $found
}

# Report where the clock arrives at each corner: the top's registers, the
# tiles' registers (clock pin plus the tile's own insertion delay) and the
# SRAM clock pins, with the spread over all of them.
proc report_clock_balance {file} {
  set insertion [tile_insertion]
  set out [open $file w]
  puts $out [format "%-6s %-10s %6s %8s %8s %8s %8s %8s %8s" corner group count early p5 mean p95 late spread]
  set flops [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"]
  set flops [lsearch -all -inline -not -regexp [lmap pin $flops { get_full_name $pin }] {u_tile/|u_ram/}]
  foreach corner $::corners {
    set groups [dict create]
    foreach name $flops {
      if {[string match *u_reset_sync* $name]} continue
      lassign [clock_arrival [get_pins $name] $corner] early late
      set group [expr {[regexp {^g_column\[[0-9]+\]\.u_lookup} $name] ? "engines" : \
        [regexp {^u_ingress} $name] ? "ingress" : [regexp {^u_egress} $name] ? "egress" : "reset"}]
      dict lappend groups $group [expr {($early + $late) / 2}]
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ppe_tile"] -filter "name == clk"] {
      lassign [clock_arrival $pin $corner] early late
      dict lappend groups tiles [expr {($early + $late) / 2 + [dict get $insertion $corner]}]
      dict lappend groups tile_pins [expr {($early + $late) / 2}]
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"] {
      lassign [clock_arrival $pin $corner] early late
      dict lappend groups srams [expr {($early + $late) / 2}]
    }
    set all {}
    dict for {group values} $groups {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set sorted [lsort -real $values]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set p5 [lindex $sorted [expr {int(0.05 * ([llength $sorted] - 1))}]]
      set p95 [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
      puts $out [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $values] $low $p5 $mean $p95 $high [expr {$high - $low}]]
      if {$group ne "tile_pins"} { lappend all {*}$values }
    }
    set sorted [lsort -real $all]
    puts $out [format "%-6s %-10s %6d %8.1f %8.1f %8s %8.1f %8.1f %8.1f  registers, tiles inside, SRAMs" $corner all [llength $all] \
      [lindex $sorted 0] [lindex $sorted [expr {int(0.05 * ([llength $sorted] - 1))}]] - \
      [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  close $out
  puts [exec cat $file]
}

# Report the worst hold slack at the fast corner into the tiles' result
# inputs and from the ingress into tile 0.
proc report_boundary_hold {file} {
  set scene [expr {[llength $::corners] > 1 ? [list -scenes FF] : {}}]
  set out [open $file w]
  foreach {label pins} [list \
    "res_* of tiles 1 to 7" [get_pins -hierarchical {g_column*.u_tile/res_*}] \
    "ingress to tile 0" [get_pins {g_column[0].u_tile/hdr_in_*}] \
    "headers between tiles" [get_pins -hierarchical {g_column*.u_tile/hdr_in_*}] \
    "scan into tiles" [get_pins -hierarchical {g_column*.u_tile/scan_in*}]] {
    sta::with_output_to_variable text [list report_checks {*}$scene -path_delay min -to $pins -format end -digits 1 -group_path_count 1]
    set slack [lindex [regexp -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] 1]
    puts $out [format "%-24s worst hold at FF %s ps" $label $slack]
    puts $out $text
  }
  close $out
  puts [exec grep "worst hold" $file]
}

# Write the timing, clock and area figures of a stage under reports/NAME_*.
proc report_stage {name} {
  set reports $::results/reports
  file mkdir $reports
  set summary $reports/${name}_summary.txt
  report_tns -digits 1 > $summary
  report_wns -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    set out [open $summary a]
    puts $out "corner $corner"
    close $out
    report_checks {*}$scene -path_delay max -format slack_only -digits 1 >> $summary
    report_checks {*}$scene -path_delay min -format slack_only -digits 1 >> $summary
    report_checks {*}$scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_$corner.txt
    report_checks {*}$scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold_$corner.txt
  }
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
  puts [exec cat $summary]
}
