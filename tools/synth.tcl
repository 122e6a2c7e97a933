# Synthesis of one level

# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES...
# writes OUT_DIR/1_synth.v, with reports and stages under OUT_DIR/synth
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set reports $out/synth
file mkdir $reports

set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set corner [expr {[info exists env(SYNTH_CORNER)] ? $env(SYNTH_CORNER) : "SS"}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# read sequential cells in LVT only, so flops and clock gates stay LVT
read_liberty $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach vt {LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
}

# read macro views last
if {$top ne "ppe_tile"} {
  read_liberty $libs/fakeram_256x128.lib
  if {[info exists env(TILE_LIB)] && $env(TILE_LIB) ne ""} {
    read_liberty $env(TILE_LIB)
  }
}

# read wire values from the technology
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar tiny cells, scan flops and flops with Q, so every flop but the reset
# synchronizer's swaps to SDFH later. The synchronizer keeps its clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# keep every register under its own name and polarity for the equivalence check and the outline
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design, with the tile as a black box at the top
if {$top ne "ppe_tile"} {
  read_rtl -top $top -blackbox ppe_tile {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Count port budgets from the registers' clock, as the SDC's mean arrival does
# after the tree, so the estimate adds no tree depth at the ports.
set_clock_latency 0 [all_clocks]

synthesize -stages $reports/stages

report_results -power > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 5 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $out/1_synth.v
