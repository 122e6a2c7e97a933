# Top libraries and design

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set views $::env(TOP_VIEWS)
set results $::env(TOP_RESULTS)

# Read the stage's corners, the slow one alone unless TOP_CORNERS names
# more, with flops in LVT only. The tile comes with its own timing view of
# each corner, so that paths into and out of the tiles are timed.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]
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
  read_liberty {*}$which $libs/fakeram_256x128.lib
  read_liberty {*}$which $::env(TOP_TILE_VIEWS)/ppe_tile_${corner}.lib
}

# Read the technology with its OVERLAP layer and the tile with its L, then
# the previous stage, or the netlist at the start.
if {$::env(TOP_FROM) eq "1_synth"} {
  read_lef $views/asap7_tech_overlap.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $views/fakeram_256x128.lef
  read_lef $views/ppe_tile.lef
  read_verilog $results/1_synth.v
  link_design ppe_top
} else {
  read_db $results/$::env(TOP_FROM).odb
}

read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# keep tiny cells out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {round($value * $::dbu)}
}

# Give an instance's name without the escapes that the netlist's flat
# hierarchy leaves before brackets.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Return the instances of a master ordered by the index of their generate
# block, g_column[k].
proc column_instances {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {g_column\[([0-9]+)\]} [plain_name $inst] -> column]} {
      error "$master instance [$inst getName] is in no column"
    }
    lappend found [list $column $inst]
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}
set tiles [column_instances ppe_tile]
set rams [column_instances fakeram_256x128]

# Take the tile's bounding box and its L from its abstract: the OVERLAP
# shape at the bottom is the lower strip, the one reaching the top edge the
# entry column.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tile_l {}
foreach obs [$tile_master getObstructions] {
  if {[[$obs getTechLayer] getType] ne "OVERLAP"} continue
  lappend tile_l [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
  if {[$obs yMin] == 0} { set notch_y [$obs yMax] }
  if {[$obs yMax] == $tile_height} { set notch_x [$obs xMax] }
}
if {![info exists notch_x] || ![info exists notch_y]} {
  error "the tile abstract has no L in OVERLAP shapes"
}

# place of tile k and of its L
set tile_x0 [microns $::env(TOP_TILE_X)]
set tile_step [microns $::env(TOP_TILE_STEP)]
proc tile_x {column} {
  expr {$::tile_x0 + $column * $::tile_step}
}
proc tile_l_boxes {column} {
  set x [tile_x $column]
  lmap box $::tile_l {
    lassign $box x1 y1 x2 y2
    list [expr {$x + $x1}] $y1 [expr {$x + $x2}] $y2
  }
}

# Type the tile as a cover while cells are put down, so that taps, the
# placer and the legalizer use its notch; the L is covered by blockages.
proc tiles_as_cover {} {
  $::tile_master setType COVER
}
proc tiles_as_block {} {
  $::tile_master setType BLOCK
}
