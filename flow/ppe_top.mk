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
STAMP_top_tile = flow/platform/tile_abstract.py $(TILE_ABSTRACT)
$(PLATFORM_OUT)/ppe_tile.lef: $(BUILD)/stamps/top_tile.md5
	python3 flow/platform/tile_abstract.py $(if $(TILE_ABSTRACT),--from-lef $(TILE_ABSTRACT)) --out $@

top-platform: $(PLATFORM_OUT)/asap7_tech_overlap.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef

# synthesis, with the tile as a black box
STAMP_top_synth = tools/synth.tcl $(TOP_SDC) $(TOP_RTL)
$(TOP)/1_synth.v: $(BUILD)/stamps/top_synth.md5
	@mkdir -p $(TOP)
	$(SYNTH_RUN) ppe_top $(TOP)/synth $(TOP_SDC) $(TOP_RTL) > $(TOP)/1_synth.log 2>&1 || { tail -20 $(TOP)/1_synth.log; exit 1; }
	cp $(TOP)/synth/ppe_top.v $@
	@grep -h FLOW-040 $(TOP)/1_synth.log
top-synth: $(TOP)/1_synth.v

# Check that no top cell lies inside a tile's L: make top-outline-check TOP_DEF=placed.def
TOP_DEF ?= $(TOP)/placed.def
top-outline-check: top-platform
	OUTLINE_LEFS="$(PLATFORM_OUT)/asap7_tech_overlap.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_OUT)/fakeram_256x128.lef $(PLATFORM_OUT)/ppe_tile.lef" \
	  OUTLINE_DEF=$(TOP_DEF) openroad -exit -no_init scripts/check_outline.tcl
