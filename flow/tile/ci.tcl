# Tile checks after placement

source $::env(TILE_SCRIPTS)/load.tcl

# Fail on unconstrained endpoints, unclocked registers, illegal cells or
# macros, and supply pins on no net. The constraints read above fail on any
# name that matches nothing.
check_run -last {placement power_grid clocked timed}
