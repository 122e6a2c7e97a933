# Tile tap cells

source $::env(TILE_SCRIPTS)/load.tcl

# tap every row, with end caps at the notch edge too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $results/4_taps.odb
