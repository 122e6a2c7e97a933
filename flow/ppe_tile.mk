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

# clock tree, routing and repair at both corners
TILE_REPAIR_CORNERS := SS FF
TILE_SETUP_MARGIN := 10
TILE_HOLD_MARGIN := 8
TILE_ECO_SETUP_MARGIN := 50

TILE_LATE_ENV = $(TILE_ENV) TILE_CORNERS="$(TILE_REPAIR_CORNERS)" TILE_SETUP_MARGIN=$(TILE_SETUP_MARGIN) \
  TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN) TILE_ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ROUTER_CTS_ARGS="$(ROUTER_CTS_ARGS)" ROUTER_HOLD_ARGS="$(ROUTER_HOLD_ARGS)"

# The stages from the clock tree on are stamped by the settings that they
# read, kept in a file of their own, rather than by this whole file, so that
# a new target here does not route the tile again.
$(TILE)/late_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TILE_LATE_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define tile_late_stage
STAMP_tile_$(1) = flow/tile/load.tcl flow/tile/reports.tcl flow/tile/$(2).tcl $(TILE_SDC) $(TILE)/late_settings.txt $(TILE)/$(3)
$(BUILD)/stamps/tile_$(1).md5: | $(TILE)/$(3) $(TILE)/late_settings.txt
$(TILE)/$(1).odb: $(BUILD)/stamps/tile_$(1).md5
	$(TILE_LATE_ENV) $(4) TILE_FROM=$(basename $(3)) $(PNR_RUN) flow/tile/$(2).tcl > $(TILE)/$(1).log 2>&1 || { tail -20 $(TILE)/$(1).log; exit 1; }
	@echo "tile: $(1) done"
endef

$(eval $(call tile_late_stage,10_cts,cts,9_placed.odb))
$(eval $(call tile_late_stage,11_groute,groute,10_cts.odb,TILE_TREE_BUILT=1))
$(eval $(call tile_late_stage,12_route,route,11_groute.odb,TILE_TREE_BUILT=1))

# extraction of the routed tile, then the ECO on its wires
STAMP_tile_route_spef = flow/tile/load.tcl flow/tile/extract.tcl $(TILE)/late_settings.txt $(TILE)/12_route.odb
$(BUILD)/stamps/tile_route_spef.md5: | $(TILE)/12_route.odb $(TILE)/late_settings.txt
$(TILE)/12_route.spef: $(BUILD)/stamps/tile_route_spef.md5
	$(TILE_LATE_ENV) TILE_TREE_BUILT=1 TILE_FROM=12_route $(PNR_RUN) flow/tile/extract.tcl > $(TILE)/12_route_spef.log 2>&1 || { tail -20 $(TILE)/12_route_spef.log; exit 1; }
$(eval $(call tile_late_stage,12_eco,eco,12_route.odb,TILE_TREE_BUILT=1))
STAMP_tile_12_eco += $(TILE)/12_route.spef
$(BUILD)/stamps/tile_12_eco.md5: | $(TILE)/12_route.spef

# The final stage writes the database, DEF, netlist, abstract and SPEF.
STAMP_tile_final = flow/tile/load.tcl flow/tile/reports.tcl flow/tile/final.tcl $(TILE_SDC) $(TILE)/late_settings.txt $(TILE)/12_eco.odb
$(BUILD)/stamps/tile_final.md5: | $(TILE)/12_eco.odb $(TILE)/late_settings.txt
$(TILE)/final.odb: $(BUILD)/stamps/tile_final.md5
	$(TILE_LATE_ENV) TILE_TREE_BUILT=1 TILE_FROM=12_eco $(PNR_RUN) flow/tile/final.tcl > $(TILE)/final.log 2>&1 || { tail -20 $(TILE)/final.log; exit 1; }
	@echo "tile: final done"
$(TILE)/final.def $(TILE)/ppe_tile.v $(TILE)/ppe_tile.spef $(TILE)/ppe_tile.lef: $(TILE)/final.odb

# GDS of the routed tile, merged with the kit's cell layouts by KLayout
KIT := $(FLOW_HOME)/platforms/asap7
STAMP_tile_gds = scripts/merge_gds.py $(TILE)/final.def
$(BUILD)/stamps/tile_gds.md5: | $(TILE)/final.def
$(TILE)/final.gds: $(BUILD)/stamps/tile_gds.md5
	python3 scripts/merge_gds.py --def $(TILE)/final.def --top ppe_tile --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds --out $@ > $(TILE)/gds.log 2>&1 \
	  || { tail -20 $(TILE)/gds.log; exit 1; }
	@tail -1 $(TILE)/gds.log
tile-gds: $(TILE)/final.gds

# Timing views, one corner a session: with several loaded, the fast view
# gets the slow delays. Their constraints leave out the driving cells, which
# the writer counts into every arc, and the case analysis on scan_en, so
# that the shift paths keep their arcs.
TILE_VIEW_CORNERS := SS FF TT
STAMP_tile_view_sdc = $(TILE_SDC)
$(TILE)/views/ppe_tile_view.sdc: $(BUILD)/stamps/tile_view_sdc.md5
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(TILE_SDC) > $@

define tile_view
STAMP_tile_view_$(1) = flow/tile/load.tcl flow/tile/views.tcl $(TILE)/views/ppe_tile_view.sdc $(TILE)/final.odb $(TILE)/ppe_tile.spef
$(BUILD)/stamps/tile_view_$(1).md5: | $(TILE)/final.odb $(TILE)/views/ppe_tile_view.sdc
$(TILE)/ppe_tile_$(1).lib: $(BUILD)/stamps/tile_view_$(1).md5
	$(TILE_ENV) TILE_SDC=$(TILE)/views/ppe_tile_view.sdc TILE_CORNERS=$(1) TILE_TREE_BUILT=1 TILE_FROM=final \
	  $(PNR_RUN) flow/tile/views.tcl > $(TILE)/views/$(1).log 2>&1 || { tail -20 $(TILE)/views/$(1).log; exit 1; }
	@echo "tile: $(1) view done"
endef
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_view,$(corner))))

# clock insertion into the tile's registers, from the views, for the top's tree
tile-insertion: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/ppe_tile_$(corner).lib)
	python3 scripts/clock_insertion.py $^
	@grep -h "mean clock arrival" $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/views/latency_$(corner).txt)

.PHONY: tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-views tile-insertion
tile-cts: $(TILE)/10_cts.odb
tile-groute: $(TILE)/11_groute.odb
tile-route: $(TILE)/12_route.odb
tile-eco: $(TILE)/12_eco.odb
tile-final: $(TILE)/final.odb
tile-views: $(TILE)/ppe_tile.lef $(TILE)/ppe_tile.v $(TILE)/ppe_tile.spef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/ppe_tile_$(corner).lib)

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
