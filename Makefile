include tools/tools.mk
-include flow/tile.mk
-include flow/top.mk
include scripts/checks.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL := $(wildcard rtl/*.sv)

.PHONY: synth-tile synth-top synth-depths check-sdc-tile check-sdc-top

# LIBERTY
# Slow corner, decompressed at run time for synthesis and the timing checks
LIB_DIR := build/synth/lib
LIB_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
LIBS := $(foreach vt,RVT LVT SLVT,$(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,$(vt),$(LIB_GROUPS))) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(LIB_DIR)/fakeram7_256x34.lib

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
synth-tile: build/tile/synth/finkel_tile.v
synth-top: build/top/synth/finkel_top.v

build/tile/synth/finkel_tile.v: $(RTL) constraints/finkel_tile.sdc tools/synth.tcl | $(LIBS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) tile $(@D) $(LIB_DIR) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/finkel_tile.area.txt

build/top/synth/finkel_top.v: $(RTL) constraints/finkel_top.sdc tools/synth.tcl | $(LIBS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) top $(@D) $(LIB_DIR) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/finkel_top.area.txt

# Tile size against context depth, from a copy of the package with the depth changed
DEPTHS := 4 8 12
synth-depths: $(foreach depth,$(DEPTHS),build/synth/depth$(depth)/finkel_tile.v)

build/synth/depth%/finkel_tile.v: $(RTL) constraints/finkel_tile.sdc tools/synth.tcl | $(LIBS)
	@mkdir -p $(@D)
	sed 's/CONTEXT_DEPTH = [0-9]*;/CONTEXT_DEPTH = $*;/' rtl/finkel_pkg.sv > $(@D)/finkel_pkg.sv
	grep -q 'CONTEXT_DEPTH = $*;' $(@D)/finkel_pkg.sv
	$(SYNTHESIZE) tile $(@D) $(LIB_DIR) $(@D)/finkel_pkg.sv > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@echo "depth $*:"; cat $(@D)/finkel_tile.area.txt

# CONSTRAINT CHECKS
# Each SDC is read on the synthesized netlist with ideal clocks and no wires. A run fails on an error or
# on any name that matches nothing, and check_setup findings are printed for review.
SDC_MODES := flow func shift capture
SDC_DIR ?= constraints

define check_sdc
	@mkdir -p build/synth/sta
	@for mode in $(SDC_MODES); do \
	  sdc=$(SDC_DIR)/$(1)$$( [ $$mode = flow ] || echo .$$mode ).sdc; \
	  log=build/synth/sta/$(1).$$mode.log; \
	  LIB_DIR=$(LIB_DIR) TOP=$(1) NETLISTS="$(2)" SDC=$$sdc $(TIME_NETLIST) constraints/check_sdc.tcl > $$log 2>&1 \
	    || { echo "$$sdc: error, see $$log"; exit 1; }; \
	  if grep -q 'not found' $$log; then grep 'not found' $$log; echo "$$sdc: unmatched names"; exit 1; fi; \
	  echo "$$sdc: $$(grep -c '^Warning: There' $$log) check_setup findings, $$(grep 'worst slack' $$log | tr '\n' ' ')"; \
	done
endef

check-sdc-tile: build/tile/synth/finkel_tile.v
	$(call check_sdc,finkel_tile,build/tile/synth/finkel_tile.v)

check-sdc-top: build/tile/synth/finkel_tile.v build/top/synth/finkel_top.v
	$(call check_sdc,finkel_top,build/tile/synth/finkel_tile.v build/top/synth/finkel_top.v)
