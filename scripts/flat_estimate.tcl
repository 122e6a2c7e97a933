# Placed top's netlist and estimated parasitics

# Write both from one database, so that the SPEF always matches the netlist.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out $::env(FLAT_OUT)
file mkdir $out

# read the slow corner and the placed top
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $libs/fakeram_256x128.lib
read_db $::env(FLAT_PLACED_DB)
source $platform/setRC.tcl

# estimate from placement
estimate_parasitics -placement -spef_file $out/ppe_top_estimated.spef
write_verilog $out/ppe_top_placed.v
puts "flat: estimated parasitics of [file tail $::env(FLAT_PLACED_DB)] written to $out"
