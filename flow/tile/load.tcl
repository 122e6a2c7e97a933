# Tile libraries and design

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set results $::env(TILE_RESULTS)

# Read the stage's corners, the slow one alone unless TILE_CORNERS names
# more, with flops in LVT only.
set corners [expr {[info exists ::env(TILE_CORNERS)] ? $::env(TILE_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$which $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach vt {LVT SLVT} {
    read_liberty {*}$which $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$which $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$which $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$which $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
}

# read the previous stage, or the netlist at the start
if {$::env(TILE_FROM) eq "1_synth"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_verilog $results/1_synth.v
  link_design ppe_tile
} else {
  read_db $results/$::env(TILE_FROM).odb
}

source $platform/setRC.tcl

# Read the constraints. Behind the clock tree their port budgets count from
# the registers' mean arrival, so a stage after the tree reads them once its
# wires are priced.
set ::clock_tree_built [info exists ::env(TILE_TREE_BUILT)]
proc read_tile_constraints {} {
  read_sdc $::env(TILE_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {!$::clock_tree_built} {
  read_tile_constraints
}

# Free scan_en for repair, with the shift mode's budget of 350 ps inside the
# tile counted at the functional period, so that its buffer tree meets shift
# timing and the scan paths and scan_en itself get their hold padding. The
# repair aims 10 ps inside that budget, because sign-off's extraction read
# the scan_en paths 9 ps slower than the flow's own.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 549 [get_ports scan_en]
  set_input_delay {*}$outside -min -40 [get_ports scan_en]
}

# keep tiny cells out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# notch corner, snapped to sites and rows
set site_width 0.054
set row_height 0.27
set tile_width $::env(TILE_WIDTH)
set tile_height $::env(TILE_HEIGHT)
set notch_x [expr {$site_width * int(($tile_width - $::env(NOTCH_WIDTH)) / $site_width)}]
set notch_y [expr {$row_height * int(($tile_height - $::env(NOTCH_HEIGHT)) / $row_height)}]

# M5 strap pairs, which the grid draws and the pins keep clear of
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
