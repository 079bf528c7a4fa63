# TOP LAYOUT
# $(PNR) runs a Tcl script in batch and exits, as tools/tools.mk sets it up.
TOP_BUILD ?= build/top
TOP_NETLIST ?= $(TOP_BUILD)/synth/finkel_top.v
TOP_SDC ?= constraints/finkel_top.sdc
TOP_IMAGE ?= doc/images/finkel_top_placed.png
OPENROAD ?= openroad
PYTHON ?= python3

# TILE VIEWS
# The routed tile's views are taken once they exist. Until then the top uses the tile's abstract and
# timing views of the placed tile, which have no clock tree inside.
TILE_VIEWS ?= build/tile/views
ifneq ($(wildcard $(TILE_VIEWS)/finkel_tile_ss.lib),)
TOP_TILE_LEF ?= $(TILE_VIEWS)/finkel_tile.lef
TOP_TILE_LIB ?= $(TILE_VIEWS)/finkel_tile_ss.lib
TOP_TILE_LIB_FAST ?= $(TILE_VIEWS)/finkel_tile_ff.lib
TOP_TILE_GDS ?= $(TILE_VIEWS)/finkel_tile.gds
else
TOP_TILE_LEF ?= build/tile/abstract/finkel_tile.lef
TOP_TILE_LIB ?= $(TOP_BUILD)/views/finkel_tile_ss.lib
TOP_TILE_LIB_FAST ?= $(TOP_BUILD)/views/finkel_tile_ff.lib
TOP_TILE_GDS ?=
endif
TOP_TILE_DB ?= build/tile/place/finkel_tile.odb
TOP_TILE_SDC ?= constraints/finkel_tile.sdc
export TOP_BUILD TOP_NETLIST TOP_SDC TOP_TILE_LEF TOP_TILE_DB TOP_TILE_LIB TOP_TILE_LIB_FAST TOP_TILE_GDS TOP_IMAGE

TOP_FLOW := flow/top
TOP_SETTINGS := flow/common/platform.tcl $(TOP_FLOW)/settings.tcl
TOP_DB = $(TOP_BUILD)/$(1)/finkel_top.odb
TOP_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef

.PHONY: top-views top-floorplan top-scan top-pdn top-power-sources top-place top-cts top-route top-final \
  top-signoff-files top-image top-image-final top-check

top-views: $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST)
top-floorplan: $(call TOP_DB,floorplan)
top-scan: $(call TOP_DB,scan)
top-pdn: $(call TOP_DB,pdn)
top-power-sources: $(TOP_BUILD)/power_sources.toml
top-place: $(call TOP_DB,place)
top-cts: $(call TOP_DB,cts)
top-route: $(call TOP_DB,route)
top-final: $(TOP_BUILD)/final/finkel_top.gds
top-image-final: doc/images/finkel_top.png
top-image: $(TOP_IMAGE)

# TILE TIMING VIEWS OF THE PLACED TILE
# No driving cell on the tile's inputs, which the top's own drivers replace.
$(TOP_BUILD)/views/finkel_tile_view.sdc: $(TOP_TILE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_BUILD)/views/finkel_tile_%.lib: $(TOP_TILE_DB) $(TOP_BUILD)/views/finkel_tile_view.sdc $(TOP_FLOW)/views.tcl $(TOP_SETTINGS)
	TOP_VIEW_CORNER=$* TOP_VIEW_DIR=$(@D) $(PNR) $(TOP_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/views_$*.log; exit 1; }

# STAGES
# Each stage reads the previous stage's database and keeps its own log.
$(TOP_BUILD)/%/finkel_top.odb: $(TOP_FLOW)/%.tcl $(TOP_SETTINGS)
	@mkdir -p $(@D)
	$(PNR) $(TOP_FLOW)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

$(call TOP_DB,floorplan): $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST)
$(call TOP_DB,scan): $(call TOP_DB,floorplan)
$(call TOP_DB,pdn): $(call TOP_DB,scan)
$(call TOP_DB,place): $(call TOP_DB,pdn)
$(call TOP_DB,tree): $(call TOP_DB,place)
$(call TOP_DB,cts): $(call TOP_DB,tree)
$(call TOP_DB,route): $(call TOP_DB,cts)
$(call TOP_DB,final): $(call TOP_DB,route)

# CLOCK SKEW
# Spread of the register arrivals by clock and corner, the tiles counted with their insertion delay
$(TOP_BUILD)/%/clock_skew.rpt: $(TOP_BUILD)/%/finkel_top.odb $(TOP_FLOW)/clocks.tcl $(TOP_SETTINGS)
	for corner in slow fast; do \
	  TOP_CLOCK_STAGE=$* TOP_CLOCK_CORNER=$$corner $(PNR) $(TOP_FLOW)/clocks.tcl > $(@D)/clocks_$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/clocks_$$corner.log; exit 1; }; \
	done
	cat $(@D)/clock_skew_slow.rpt $(@D)/clock_skew_fast.rpt > $@
	cat $@

# GDS
# The kit's cells and the tile come from their layouts. The SRAM has none and stays an empty cell.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
TOP_GDS_CELLS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)
TOP_GDS_EMPTY := fakeram7_256x34 $(if $(TOP_TILE_GDS),,finkel_tile)

$(TOP_BUILD)/final/finkel_top.gds: $(call TOP_DB,final) $(TOP_FLOW)/gds.py $(TOP_TILE_GDS)
	TOP_GDS_DEF=$(TOP_BUILD)/final/finkel_top.def TOP_GDS_OUT=$@ TOP_GDS_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	TOP_GDS_LEFS="$(TOP_GDS_LEFS)" TOP_GDS_CELLS="$(TOP_GDS_CELLS)" TOP_GDS_EMPTY="$(TOP_GDS_EMPTY)" \
	  klayout -zz -r $(TOP_FLOW)/gds.py > $(TOP_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/gds.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/final/gds.log

# SIGN-OFF FILES
top-signoff-files: $(TOP_NETLIST) $(TOP_BUILD)/final/finkel_top.def $(TOP_BUILD)/final/finkel_top.gds

$(TOP_BUILD)/final/finkel_top.def: $(call TOP_DB,final)

# BUMPS
$(TOP_BUILD)/power_sources.toml: $(call TOP_DB,pdn) $(TOP_FLOW)/power_sources.tcl
	$(PNR) $(TOP_FLOW)/power_sources.tcl > $(TOP_BUILD)/power_sources.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/power_sources.log; exit 1; }

# PICTURE
$(TOP_IMAGE): $(call TOP_DB,place) $(TOP_FLOW)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit $(TOP_FLOW)/image.tcl \
	  > $(TOP_BUILD)/place/image.log 2>&1 || { tail -n 20 $(TOP_BUILD)/place/image.log; exit 1; }
	$(PYTHON) flow/common/png_note.py $@ "Generated by make top-image (flow/top/image.tcl) from the placed top."

doc/images/finkel_top.png: $(call TOP_DB,final) $(TOP_FLOW)/image.tcl
	@mkdir -p $(@D)
	TOP_IMAGE=$@ TOP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit \
	  $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/final/image.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/image.log; exit 1; }
	$(PYTHON) flow/common/png_note.py $@ "Generated by make top-image-final (flow/top/image.tcl) from the routed top."

# CHECK
top-check: $(call TOP_DB,place)
	$(PYTHON) scripts/check_floorplan_top.py $(TOP_BUILD)/place/finkel_top.def $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
