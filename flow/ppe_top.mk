# Top flow

TOP := $(BUILD)/ppe_top
TOP_SDC := constraints/ppe_top_func.sdc
PLATFORM_OUT := $(BUILD)/platform
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: top-platform top-synth top-outline-check

# run-time views: technology LEF with OVERLAP, SRAM abstract, tile outline
STAMP_top_tech = flow/platform/tech_lef.py $(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/setRC.tcl
$(PLATFORM_OUT)/asap7_tech_overlap.lef: $(BUILD)/stamps/top_tech.md5
	python3 flow/platform/tech_lef.py --kit-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --out $@

STAMP_top_sram = flow/platform/sram_abstract.py $(KIT_LEF)/fakeram_256x128.lef
$(PLATFORM_OUT)/fakeram_256x128.lef: $(BUILD)/stamps/top_sram.md5
	python3 flow/platform/sram_abstract.py --kit-lef $(KIT_LEF)/fakeram_256x128.lef --out $@

# The tile's own abstract gets the L when it exists, else the planned one is drawn.
TILE_ABSTRACT ?= $(wildcard $(BUILD)/ppe_tile/ppe_tile.lef)
STAMP_top_tile = flow/platform/tile_abstract.py flow/ppe_tile.mk $(TILE_ABSTRACT)
$(PLATFORM_OUT)/ppe_tile.lef: $(BUILD)/stamps/top_tile.md5
	TILE_WIDTH=$(TILE_WIDTH) TILE_HEIGHT=$(TILE_HEIGHT) NOTCH_WIDTH=$(NOTCH_WIDTH) NOTCH_HEIGHT=$(NOTCH_HEIGHT) \
	  python3 flow/platform/tile_abstract.py $(if $(TILE_ABSTRACT),--from-lef $(TILE_ABSTRACT)) --out $@

top-platform: $(PLATFORM_OUT)/asap7_tech_overlap.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef

# synthesis, with the tile as a black box
STAMP_top_synth = tools/synth.tcl $(TOP_SDC) $(TOP_RTL)
$(TOP)/1_synth.v: $(BUILD)/stamps/top_synth.md5
	@mkdir -p $(TOP)
	$(SYNTH_RUN) ppe_top $(TOP) $(TOP_SDC) $(TOP_RTL) > $(TOP)/1_synth.log 2>&1 || { tail -20 $(TOP)/1_synth.log; exit 1; }
	@grep -h FLOW-040 $(TOP)/1_synth.log
top-synth: $(TOP)/1_synth.v

# floorplan and placement targets
TOP_WIDTH := 1300
TOP_HEIGHT := 100
TOP_TILE_X := 50.016
TOP_TILE_STEP := 150
TOP_RAM_HALO := 5
TOP_RAM_HALO_NORTH := 1
TOP_DENSITY := 0.6
TOP_SCAN_CHAINS := 8
TOP_TREE_LOADS := 16
TOP_SLVT_MAX := 32
TOP_VIEWS_LEF := $(PLATFORM_OUT)/asap7_tech_overlap.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef

# the tile's timing views, one a corner, written by the tile's flow
TOP_TILE_VIEWS := $(BUILD)/ppe_tile
TOP_TILE_LIBS := $(foreach corner,SS TT FF,$(TOP_TILE_VIEWS)/ppe_tile_$(corner).lib)

TOP_ENV = TOP_RESULTS=$(TOP) TOP_SCRIPTS=flow/top TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(PLATFORM_OUT) \
  TOP_WIDTH=$(TOP_WIDTH) TOP_HEIGHT=$(TOP_HEIGHT) TOP_TILE_X=$(TOP_TILE_X) TOP_TILE_STEP=$(TOP_TILE_STEP) \
  TOP_RAM_HALO=$(TOP_RAM_HALO) TOP_RAM_HALO_NORTH=$(TOP_RAM_HALO_NORTH) TOP_DENSITY=$(TOP_DENSITY) \
  TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) TOP_TREE_LOADS=$(TOP_TREE_LOADS) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS)

.PHONY: top-floorplan top-place top-early

# Each layout stage reads the previous one and redoes its work only when the
# content of its scripts, settings, views or input changes. The settings
# are kept in a file of their own, so that a new target here redoes nothing.
$(TOP)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define top_stage
STAMP_top_$(1) = flow/top/load.tcl flow/top/$(2).tcl $(TOP_SDC) $(TOP)/settings.txt $(TOP_VIEWS_LEF) $(TOP_TILE_LIBS) $(TOP)/$(3)
$(BUILD)/stamps/top_$(1).md5: | $(TOP)/$(3) $(TOP_VIEWS_LEF) $(TOP_TILE_LIBS) $(TOP)/settings.txt
$(TOP)/$(1).odb: $(BUILD)/stamps/top_$(1).md5
	@$(if $(TILE_ABSTRACT),true,echo "top: no tile abstract at $(TILE)/ppe_tile.lef, run make tile-views first"; exit 1)
	$(TOP_ENV) TOP_FROM=$(basename $(3)) $(PNR_RUN) flow/top/$(2).tcl > $(TOP)/$(1).log 2>&1 || { tail -20 $(TOP)/$(1).log; exit 1; }
	@echo "top: $(1) done"
endef

# The layout stages stop when the tile has no abstract yet, which a make
# that builds the tile first would only read at its next call.
$(eval $(call top_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call top_stage,3_scan,scan_swap,2_floorplan.odb))
$(eval $(call top_stage,4_pins,pins,3_scan.odb))
$(eval $(call top_stage,5_taps,taps,4_pins.odb))
$(eval $(call top_stage,6_grid,grid,5_taps.odb))
$(eval $(call top_stage,7_place,place,6_grid.odb))
$(eval $(call top_stage,8_stitch,stitch,7_place.odb))
$(eval $(call top_stage,9_placed,timing,8_stitch.odb))

$(TOP)/9_placed.def $(TOP)/9_placed.v: $(TOP)/9_placed.odb
top-floorplan: $(TOP)/6_grid.odb
top-place: $(TOP)/9_placed.odb top-outline-check top-slvt

# SLVT share of the placed cells
.PHONY: top-slvt
top-slvt: $(TOP)/9_placed.def
	python3 scripts/slvt_share.py --def $(TOP)/9_placed.def --max $(TOP_SLVT_MAX)

# Check that no top cell lies inside a tile's L: make top-outline-check TOP_DEF=placed.def
TOP_DEF ?= $(TOP)/9_placed.def
top-outline-check: top-platform $(TOP_DEF)
	OUTLINE_LEFS="$(PLATFORM_OUT)/asap7_tech_overlap.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef" \
	  OUTLINE_DEF=$(TOP_DEF) openroad -exit -no_init scripts/check_outline.tcl

# the same check on the final layout, which stands in for sign-off's placement and overlap items
.PHONY: top-outline-final
top-outline-final: $(TOP)/final.def
	$(MAKE) --no-print-directory top-outline-check TOP_DEF=$(TOP)/final.def

# early sign-off on the placed layout
TOP_SIGNOFF ?= signoff/ppe_top.toml
top-early: $(TOP)/9_placed.def
	signoff run $(TOP_SIGNOFF) --early $(TOP)/9_placed.def

# bump feed points, committed for the sign-off configuration
signoff/ppe_top_bumps.toml: $(TOP)/6_grid.odb
	cp $(TOP)/ppe_top_bumps.toml $@
top-bumps: signoff/ppe_top_bumps.toml

# clock tree, routing and repair at both corners
TOP_REPAIR_CORNERS := SS FF
TOP_SETUP_MARGIN := 10
# The repairs pad every endpoint near the hold margin, twice this in the ECO,
# not only those under it. Sign-off times the top's short paths 3 to 6 ps
# faster at FF than the router does (record 2026-12-21-top-hold-repairs).
TOP_HOLD_MARGIN := 7
TOP_HOLD_BUFFER_PERCENT := 60
TOP_SRAM_CLOCK_LEVELS := 3
TOP_SPINE_SEGMENT := 150
TOP_CLOCK_OFFSETS := ingress -55 egress -30 engine_0 -25 engine_1 -25 engine_2 -25 engine_3 -25 engine_4 -25 engine_5 -25 engine_6 -25 engine_7 -25
TOP_ROUTE_ADJUSTMENT := 0.1
TOP_SHIFT_SDC := constraints/ppe_top_shift.sdc

TOP_LATE_ENV = $(TOP_ENV) TOP_CORNERS="$(TOP_REPAIR_CORNERS)" TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) TOP_SRAM_CLOCK_LEVELS=$(TOP_SRAM_CLOCK_LEVELS) TOP_SPINE_SEGMENT=$(TOP_SPINE_SEGMENT) TOP_CLOCK_OFFSETS="$(TOP_CLOCK_OFFSETS)" TOP_ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TOP_TILE_INSERTION=$(TOP)/tile_insertion.txt ROUTER_CTS_ARGS="$(ROUTER_CTS_ARGS)"

# The stages from the clock tree on are stamped by the settings that they
# read, kept in a file of their own, rather than by this whole file, so that
# a new target here does not route the top again.
$(TOP)/late_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_LATE_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the tile's insertion delay into its registers at each corner, from its views
STAMP_top_tile_insertion = scripts/clock_insertion.py $(TOP_TILE_LIBS)
$(BUILD)/stamps/top_tile_insertion.md5: | $(TOP_TILE_LIBS)
$(TOP)/tile_insertion.txt: $(BUILD)/stamps/top_tile_insertion.md5
	python3 scripts/clock_insertion.py $(TOP_TILE_LIBS) > $@
	@cat $@

define top_late_stage
STAMP_top_$(1) = flow/top/load.tcl flow/top/reports.tcl flow/top/$(2).tcl $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(TOP)/late_settings.txt $(TOP)/tile_insertion.txt $(TOP_VIEWS_LEF) $(TOP_TILE_LIBS) $(TOP)/$(3)
$(BUILD)/stamps/top_$(1).md5: | $(TOP)/$(3) $(TOP)/late_settings.txt $(TOP)/tile_insertion.txt
$(TOP)/$(1).odb: $(BUILD)/stamps/top_$(1).md5
	$(TOP_LATE_ENV) $(4) TOP_FROM=$(basename $(3)) $(PNR_RUN) flow/top/$(2).tcl > $(TOP)/$(1).log 2>&1 || { tail -20 $(TOP)/$(1).log; exit 1; }
	@echo "top: $(1) done"
endef

$(eval $(call top_late_stage,10_cts,cts,9_placed.odb))
$(eval $(call top_late_stage,11_groute,groute,10_cts.odb,TOP_TREE_BUILT=1))
$(eval $(call top_late_stage,12_route,route,11_groute.odb,TOP_TREE_BUILT=1))

# Extract the routed top in a session of its own, then repair the last
# slew and hold misses on those wires and route the changed nets again.
STAMP_top_route_spef = flow/top/load.tcl flow/top/extract.tcl $(TOP)/settings.txt $(TOP)/12_route.odb
$(BUILD)/stamps/top_route_spef.md5: | $(TOP)/12_route.odb
$(TOP)/12_route.spef: $(BUILD)/stamps/top_route_spef.md5
	$(TOP_ENV) TOP_FROM=12_route $(PNR_RUN) flow/top/extract.tcl > $(TOP)/12_route_spef.log 2>&1 || { tail -20 $(TOP)/12_route_spef.log; exit 1; }

$(eval $(call top_late_stage,12_eco,eco,12_route.odb,TOP_TREE_BUILT=1))
STAMP_top_12_eco += $(TOP)/12_route.spef
$(BUILD)/stamps/top_12_eco.md5: | $(TOP)/12_route.spef
$(eval $(call top_late_stage,final,final,12_eco.odb,TOP_TREE_BUILT=1))
$(TOP)/final.def $(TOP)/ppe_top.v $(TOP)/ppe_top.spef: $(TOP)/final.odb

# GDS of the routed top, merged by KLayout with the kit's cell layouts and
# the tile's own GDS. The SRAM abstract has no layout and stays a black box.
STAMP_top_gds = scripts/merge_gds.py $(TOP)/final.def $(TILE)/final.gds $(TOP_VIEWS_LEF)
$(BUILD)/stamps/top_gds.md5: | $(TOP)/final.def
$(TOP)/final.gds: $(BUILD)/stamps/top_gds.md5
	python3 scripts/merge_gds.py --def $(TOP)/final.def --top ppe_top --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_OUT)/asap7_tech_overlap.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --block ppe_tile=$(TILE)/final.gds --black-box fakeram_256x128 --out $@ > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; exit 1; }
	@tail -1 $(TOP)/gds.log

.PHONY: top-cts top-groute top-route top-eco top-final top-gds top-insertion
top-insertion: $(TOP)/tile_insertion.txt
top-cts: $(TOP)/10_cts.odb
top-groute: $(TOP)/11_groute.odb
top-route: $(TOP)/12_route.odb
top-eco: $(TOP)/12_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
