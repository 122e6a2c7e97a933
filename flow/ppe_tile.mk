# Tile flow

TILE := $(BUILD)/ppe_tile
TILE_SDC := constraints/ppe_tile_func.sdc

# outline and targets
TILE_WIDTH := 140
TILE_HEIGHT := 89.91
NOTCH_WIDTH := 105
NOTCH_HEIGHT := 45.6
TILE_DENSITY := 0.62
TILE_SCAN_CHAINS := 8
TILE_START_UTIL_MAX := 52
TILE_PLACED_UTIL_MAX := 60
TILE_SLVT_MAX := 32

TILE_ENV = TILE_RESULTS=$(TILE) TILE_SCRIPTS=flow/tile TILE_SDC=$(TILE_SDC) \
  TILE_WIDTH=$(TILE_WIDTH) TILE_HEIGHT=$(TILE_HEIGHT) \
  NOTCH_WIDTH=$(NOTCH_WIDTH) NOTCH_HEIGHT=$(NOTCH_HEIGHT) TILE_DENSITY=$(TILE_DENSITY) \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS)

.PHONY: tile-synth tile-place tile-ci tile-checks tile-early tile-equiv

# synthesis
STAMP_tile_synth = tools/synth.tcl $(TILE_SDC) $(TILE_RTL)
$(TILE)/1_synth.v: $(BUILD)/stamps/tile_synth.md5
	@mkdir -p $(TILE)
	$(SYNTH_RUN) ppe_tile $(TILE) $(TILE_SDC) $(TILE_RTL) > $(TILE)/1_synth.log 2>&1 || { tail -20 $(TILE)/1_synth.log; exit 1; }
	@grep -h FLOW-040 $(TILE)/1_synth.log
tile-synth: $(TILE)/1_synth.v

# Each layout stage reads the previous one and redoes its work only when the
# content of its scripts, settings or input changes.
define tile_stage
STAMP_tile_$(1) = flow/tile/load.tcl flow/tile/$(2).tcl $(TILE_SDC) flow/ppe_tile.mk $(TILE)/$(3)
$(BUILD)/stamps/tile_$(1).md5: | $(TILE)/$(3)
$(TILE)/$(1).odb: $(BUILD)/stamps/tile_$(1).md5
	$(TILE_ENV) TILE_FROM=$(basename $(3)) $(PNR_RUN) flow/tile/$(2).tcl > $(TILE)/$(1).log 2>&1 || { tail -20 $(TILE)/$(1).log; exit 1; }
	@echo "tile: $(1) done"
endef

$(eval $(call tile_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call tile_stage,3_scan,scan_swap,2_floorplan.odb))
$(eval $(call tile_stage,4_taps,taps,3_scan.odb))
$(eval $(call tile_stage,5_pins,pins,4_taps.odb))
$(eval $(call tile_stage,6_grid,grid,5_pins.odb))
$(eval $(call tile_stage,7_place,place,6_grid.odb))
$(eval $(call tile_stage,8_stitch,stitch,7_place.odb))
$(eval $(call tile_stage,9_placed,timing,8_stitch.odb))

$(TILE)/9_placed.def $(TILE)/9_placed.v: $(TILE)/9_placed.odb
tile-place: $(TILE)/9_placed.odb

# what CI runs after placement
tile-ci: $(TILE)/9_placed.odb
	$(TILE_ENV) TILE_FROM=9_placed $(PNR_CHECK) $(TILE)/ci.json flow/tile/ci.tcl > $(TILE)/ci.log 2>&1 || { grep -v '^read ' $(TILE)/ci.log | tail -20; exit 1; }
	@grep -E '^Check|run ends' $(TILE)/ci.log || true
	$(MAKE) --no-print-directory tile-checks
	@echo "tile: CI checks passed"

# the project's floorplan, scan and threshold checks
tile-checks: $(TILE)/9_placed.def
	python3 scripts/check_tile_floorplan.py --def $(TILE)/9_placed.def --netlist $(TILE)/1_synth.v \
	  --chains $(TILE)/scan_chains.txt --flow flow/ppe_tile.mk --pins flow/tile/pins.tcl
	python3 scripts/slvt_share.py --def $(TILE)/9_placed.def --max $(TILE_SLVT_MAX)

# early sign-off on the placed layout
tile-early: $(TILE)/9_placed.def
	signoff run signoff/ppe_tile.toml --early $(TILE)/9_placed.def

# equivalence of the placed netlist against the RTL, with scan held off
tile-equiv: $(TILE)/9_placed.v
	$(call equiv_placed,ppe_tile,$(TILE),$(TILE_RTL),scan_en,scan_out)

# picture of the placed tile for the documents
KIT_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
doc/images/ppe_tile_placed.png: $(TILE)/9_placed.def scripts/layout_picture.tcl
	PICTURE_LEFS="$(KIT_CELL_LEFS)" PICTURE_DEF=$< PICTURE_HIDDEN_LAYERS="M5 M6" \
	  PICTURE_RESOLUTION=0.1 PICTURE_OUT=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(TILE)/picture.log 2>&1
tile-picture: doc/images/ppe_tile_placed.png
