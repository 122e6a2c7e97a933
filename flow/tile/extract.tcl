# Tile parasitics of the routed database

source $::env(TILE_SCRIPTS)/load.tcl

# Extract in a session of its own, because extraction drops the router's
# patches from the database that the ECO then writes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/12_route.spef
