# Tile stage reports

# Write the timing, clock and area figures of a stage under reports/NAME_*.
proc report_stage {name} {
  set reports $::results/reports
  file mkdir $reports
  set summary $reports/${name}_summary.txt
  set corners $::corners
  report_tns -digits 1 > $summary
  report_wns -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set out [open $summary a]
    puts $out "corner $corner"
    close $out
    report_checks {*}$scene -path_delay max -format slack_only -digits 1 >> $summary
    report_checks {*}$scene -path_delay min -format slack_only -digits 1 >> $summary
    report_clock_skew {*}$scene -digits 1 >> $summary
    report_clock_skew {*}$scene -hold -digits 1 >> $summary
    report_clock_latency {*}$scene -digits 1 >> $summary
    report_checks {*}$scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_$corner.txt
    report_checks {*}$scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold_$corner.txt
  }
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
  puts [exec cat $summary]
}
