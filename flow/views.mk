# Hand-off views of both levels

VIEWS := $(BUILD)/views
VIEWS_RUN := $(VIEWS)/run
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# bump map of the power grid guide, for the landing sites in the abstract
TOP_BUMP_PITCH := 50
TOP_BUMP_SIZE := 20
TOP_BUMP_START := 25
TOP_BUMP_ROWS := VDD=25 VSS=75

# The views take the layout as it stands in $(BUILD). They name no layout
# stage as a prerequisite, so that making them never runs the flow, and they
# are redone when the content of one of these files changes.
VIEW_LAYOUT := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds $(TOP)/ppe_top.v $(TOP)/ppe_top.spef \
  $(TOP)/ppe_top_bumps.toml $(TILE)/final.gds $(TILE)/ppe_tile.lef $(TILE)/ppe_tile.v $(TILE)/ppe_tile.spef \
  $(foreach corner,$(VIEW_CORNERS),$(TILE)/ppe_tile_$(corner).lib)
STAMP_views_layout = $(VIEW_LAYOUT)
$(BUILD)/stamps/views_layout.md5: views-layout-present

.PHONY: views views-check views-layout-present
views-layout-present:
	@for file in $(VIEW_LAYOUT); do \
	  test -s $$file || { echo "views: missing $$file (make top-gds tile-views writes it)"; exit 1; }; \
	done

VIEW_LAYOUT_STAMP = $(BUILD)/stamps/views_layout.md5

# GDS, abstracts, netlists and parasitics of both levels
$(VIEWS)/ppe_top.gds: $(VIEW_LAYOUT_STAMP)
	@mkdir -p $(@D)
	cp $(TOP)/final.gds $@
$(VIEWS)/ppe_tile.gds: $(VIEW_LAYOUT_STAMP)
	@mkdir -p $(@D)
	cp $(TILE)/final.gds $@
$(VIEWS)/ppe_tile.lef: $(VIEW_LAYOUT_STAMP)
	@mkdir -p $(@D)
	cp $(TILE)/ppe_tile.lef $@
$(VIEWS)/ppe_top.lef: $(VIEW_LAYOUT_STAMP) flow/top/abstract.py
	@mkdir -p $(@D)
	python3 flow/top/abstract.py --def $(TOP)/final.def --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --bumps $(TOP)/ppe_top_bumps.toml $(addprefix --bump-row ,$(TOP_BUMP_ROWS)) --bump-pitch $(TOP_BUMP_PITCH) \
	  --bump-size $(TOP_BUMP_SIZE) --bump-start $(TOP_BUMP_START) --out $@

# each level's layout folder
VIEW_LEVEL_tile = $(TILE)
VIEW_LEVEL_top = $(TOP)

$(VIEWS)/ppe_%.v: $(VIEW_LAYOUT_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_LEVEL_$*)/ppe_$*.v $@

# Copy each level's parasitics only when their names are the netlist's.
$(VIEWS)/ppe_%.spef: $(VIEWS)/ppe_%.v scripts/check_spef_names.py
	cp $(VIEW_LEVEL_$*)/ppe_$*.spef $@.new
	python3 scripts/check_spef_names.py --netlist $< --spef $@.new --top ppe_$* || { rm -f $@.new; exit 1; }
	mv $@.new $@

# clock arrivals of the top, all registers and the port registers, one corner a session
VIEW_ENV = $(TOP_ENV) TOP_FROM=final TOP_TREE_BUILT=1 VIEWS_OUT=$(VIEWS_RUN)
$(VIEWS_RUN)/arrival_%.txt: $(VIEW_LAYOUT_STAMP) flow/top/arrival.tcl flow/top/load.tcl flow/top/reports.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(VIEW_ENV) TOP_CORNERS=$* $(PNR_RUN) flow/top/arrival.tcl > $(VIEWS_RUN)/arrival_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/arrival_$*.log; exit 1; }

# stand-alone constraints of each mode and corner
$(VIEWS)/ppe_top_func_%.sdc: $(VIEWS_RUN)/arrival_%.txt flow/top/standalone_sdc.py $(TOP_SDC)
	python3 flow/top/standalone_sdc.py --sdc $(TOP_SDC) --arrival $< --out $@
$(VIEWS)/ppe_top_shift_%.sdc: $(VIEWS_RUN)/arrival_%.txt flow/top/standalone_sdc.py $(TOP_SHIFT_SDC)
	python3 flow/top/standalone_sdc.py --sdc $(TOP_SHIFT_SDC) --arrival $< --out $@

# Timing views of the top, one corner a session, as the tile's are written.
$(VIEWS_RUN)/model_%.sdc: $(VIEWS_RUN)/arrival_%.txt flow/top/standalone_sdc.py $(TOP_SDC)
	python3 flow/top/standalone_sdc.py --sdc $(TOP_SDC) --arrival $< --for-model --out $@
$(VIEWS)/ppe_top_%.lib: $(VIEWS_RUN)/model_%.sdc $(VIEW_LAYOUT_STAMP) flow/top/timing_model.tcl flow/top/load.tcl flow/top/reports.tcl
	$(VIEW_ENV) TOP_SDC=$< TOP_CORNERS=$* VIEWS_LIB=$@ $(PNR_RUN) flow/top/timing_model.tcl > $(VIEWS_RUN)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/model_$*.log; exit 1; }
	@echo "views: ppe_top_$*.lib written"
$(VIEWS)/ppe_tile_%.lib: $(VIEW_LAYOUT_STAMP)
	@mkdir -p $(@D)
	cp $(TILE)/ppe_tile_$*.lib $@

# Keep the arrival records and the views' constraints, which make would
# otherwise take for intermediate files.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/arrival_$(corner).txt $(VIEWS_RUN)/model_$(corner).sdc)

VIEW_FILES := $(addprefix $(VIEWS)/,ppe_top.gds ppe_tile.gds ppe_top.lef ppe_tile.lef ppe_top.v ppe_tile.v \
  ppe_top.spef ppe_tile.spef $(foreach corner,$(VIEW_CORNERS),ppe_top_$(corner).lib ppe_tile_$(corner).lib \
  $(foreach mode,$(VIEW_MODES),ppe_top_$(mode)_$(corner).sdc)))
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# Read every view back in fresh sessions and time the ports.
VIEWS_FLAT = $(FLAT)/routed
VIEWS_CHECK_OUT = $(BUILD)/views_check
views-check: views
	tests/views/run.sh --views $(VIEWS) --flat $(VIEWS_FLAT) --out $(VIEWS_CHECK_OUT) \
	  --top-size $(TOP_WIDTH)x$(TOP_HEIGHT) --tile-size $(TILE_WIDTH)x$(TILE_HEIGHT) \
	  --notch $(NOTCH_WIDTH)x$(NOTCH_HEIGHT) --bump-pitch $(TOP_BUMP_PITCH) --bump-start $(TOP_BUMP_START) \
	  --bump-size $(TOP_BUMP_SIZE) --jobs $(if $(filter 1,$(THREADS)),1,2)
