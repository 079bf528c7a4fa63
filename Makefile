include tools/tools.mk
-include flow/tile.mk
-include flow/top.mk
include scripts/checks.mk
-include flow/handoff.mk
-include flow/counts.mk
-include flow/eco.mk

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

include tools/equiv.mk

# PLACEMENT CHECKS
# Each placed level is read once with the flow SDC and once with each mode's SDC. A run fails on a name
# that matches nothing, an unconstrained endpoint (in the modes), a misplaced macro or an open supply pin.
CI_BUILD := build/ci
CELL_LIBS = $(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBS))

define place_check
	@mkdir -p $(CI_BUILD)
	@for mode in flow func shift capture; do \
	  sdc=constraints/$(1)$$( [ $$mode = flow ] || echo .$$mode ).sdc; \
	  log=$(CI_BUILD)/$(1).$$mode.place_check.log; \
	  CHECK_DB=$(2) CHECK_SDC=$$sdc CHECK_ENDPOINTS=$$( [ $$mode = flow ] && echo 0 || echo 1 ) CHECK_LIBS="$(3)" \
	    $(PNR) scripts/ci_place_check.tcl > $$log 2>&1 || { grep '^FAIL' $$log; echo "$$sdc: see $$log"; exit 1; }; \
	  echo "$$sdc: placement checks passed"; \
	done
endef

.PHONY: place-check-tile place-check-top ci

place-check-tile: $(call TILE_DB,place) | $(LIBS)
	$(call place_check,finkel_tile,$(call TILE_DB,place),$(CELL_LIBS))

place-check-top: $(call TOP_DB,place) $(TOP_TILE_LIB) | $(LIBS)
	$(call place_check,finkel_top,$(call TOP_DB,place),$(CELL_LIBS) $(LIB_DIR)/fakeram7_256x34.lib $(TOP_TILE_LIB))

# CI
# Steps run in order and stop at the first failure. Each step's result goes to build/ci/steps.txt.
CI_STEPS := bench tile top floorplan equiv early-tile early-top
ci-bench = signoff run signoff/finkel_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench -j 8
ci-tile = $(MAKE) synth-tile tile-place place-check-tile tile-views
ci-top = $(MAKE) synth-top top-views top-place place-check-top
ci-floorplan = $(MAKE) tile-check top-check
ci-equiv = $(MAKE) equiv-tile equiv-top
ci-early-tile = signoff run signoff/finkel_tile.toml --early $(TILE_BUILD)/place/finkel_tile.def \
  --out $(CI_BUILD)/early_tile -j 4
ci-early-top = signoff run signoff/finkel_top.toml --early $(TOP_BUILD)/place/finkel_top.def \
  --out $(CI_BUILD)/early_top -j 4

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/steps.txt
	@$(foreach step,$(CI_STEPS),\
	  start=$$(date +%s); echo "== $(step): $(ci-$(step))"; \
	  if $(ci-$(step)) > $(CI_BUILD)/$(step).log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 15 $(CI_BUILD)/$(step).log; \
	  echo "$$result $(step) $$(( $$(date +%s) - start )) s" | tee -a $(CI_BUILD)/steps.txt; \
	  [ $$result = pass ] || exit 1;)

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level and on its shift workload, then the
# project's own checks. Steps go on after a failure, so that one run shows every miss; the target fails at the
# end if any step failed.
SIGNOFF_OUT := build/signoff
# The levels' whole runs take the release bars, under which nothing may be open.
SIGNOFF_RELEASE ?= --release
SIGNOFF_STEPS := tile signoff-tile signoff-tile-shift top signoff-top signoff-top-shift own-checks ir-maps handoff \
  eco-proof signoff-tile-eco signoff-top-eco
signoff-tile = signoff run signoff/finkel_tile.toml -j 4 $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/finkel_tile
signoff-tile-shift = signoff run signoff/finkel_tile.toml -D variant=-scan_shift -D workload=scan_shift \
  --only power,ir -j 4 --out $(SIGNOFF_OUT)/finkel_tile-scan_shift
signoff-top = signoff run signoff/finkel_top.toml -j 4 $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/finkel_top
signoff-top-shift = signoff run signoff/finkel_top.toml -D variant=-scan_shift -D workload=scan_shift \
  --only power,ir -j 4 --out $(SIGNOFF_OUT)/finkel_top-scan_shift
signoff-step-tile = $(MAKE) synth-tile tile-final tile-views tile-check
signoff-step-top = $(MAKE) synth-top top-final top-check
signoff-step-own-checks = $(MAKE) checks
signoff-step-ir-maps = $(MAKE) ir-maps power-breakdown cell-counts spare-clusters tile-image-final top-image-final \
  tile-image-spares top-image-spares
signoff-step-handoff = $(MAKE) handoff handoff-check
# The metal-only ECO stage is proven on an unreleased variant of each level, with the base layers frozen.
signoff-step-eco-proof = $(MAKE) eco-tile-proof eco-top-proof eco-refusals
signoff-tile-eco = signoff run signoff/finkel_tile_eco.toml --only logic,timing,decks,routing -j 4 \
  --out $(SIGNOFF_OUT)/finkel_tile_eco
signoff-top-eco = signoff run signoff/finkel_top_eco.toml --only logic,timing,decks,routing -j 4 \
  --out $(SIGNOFF_OUT)/finkel_top_eco

# RECORD
# The sign-off command renews runs/signoff.csv only in a run without the release bars, so after a change that
# moves the figures the record is written by this target on the built levels and committed ahead of the release.
.PHONY: signoff-record
signoff-record:
	$(MAKE) synth-tile tile-final tile-views synth-top top-final
	signoff run signoff/finkel_tile.toml -j 4 --record --out $(SIGNOFF_OUT)/finkel_tile
	signoff run signoff/finkel_top.toml -j 4 --record --out $(SIGNOFF_OUT)/finkel_top

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/steps.txt
	@status=0; \
	$(foreach step,$(SIGNOFF_STEPS),\
	  command='$(or $(signoff-step-$(step)),$($(step)))'; echo "== $(step): $$command"; \
	  if $$command > $(SIGNOFF_OUT)/$(step).log 2>&1; then result=pass; else result=fail; status=1; fi; \
	  tail -n 5 $(SIGNOFF_OUT)/$(step).log; \
	  echo "$$result $(step)" | tee -a $(SIGNOFF_OUT)/steps.txt;) \
	exit $$status
