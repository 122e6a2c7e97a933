# Tile libraries and design

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set results $::env(TILE_RESULTS)

# read the slow corner, flops in LVT only
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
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

read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl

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
