# Top tap cells

source $::env(TOP_SCRIPTS)/load.tcl

# Tap every row piece, with end caps at the keep-outs. The rows are cut
# already, so the SRAM halo here is the smallest of those cut.
tiles_as_cover
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
tiles_as_block

write_db $results/5_taps.odb
