# Top final database, netlist and parasitics

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/reports.tcl
set reports $results/reports

# Save the final database and its views before extraction, which drops
# the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/ppe_top.v

# check the final wires with the router's own rules, fixed wires included
drt::check_drc -output_file $reports/13_drc.rpt -fixed_pairs on -fixed_pairs_spacing on

# Extract once and read the parasitics into each corner, so that the fast
# corner's hold is timed on its own wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/ppe_top.spef
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $results/ppe_top.spef
}
read_top_constraints
report_clock_balance $reports/13_final_balance.txt
report_boundary_hold $reports/13_final_boundary_hold.txt
report_stage 13_final

# Time the shift mode on the same wires. Its constraints hold no case
# analysis on scan_en, so the functional one goes first.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_stage 13_final_shift
