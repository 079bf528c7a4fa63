# DESIGNS
# The base design and its derivative at the planned context depth build from these sources. DESIGN names the
# one to build, and its file sets the context depth, the tile outline and the build folder. make ctx8-TARGET
# is make DESIGN=ctx8 TARGET.
DESIGN ?= base
include designs/$(DESIGN).mk
export TILE_DIE_WIDTH TILE_DIE_HEIGHT

# Files that hold a design's inputs to synthesis and to the floorplan. They are rewritten only when their
# content changes, so that a stage reruns on a new value and not on a new date.
DESIGN_INPUTS := $(BUILD_ROOT)/design
$(shell mkdir -p $(DESIGN_INPUTS))
$(shell echo "$(CONTEXT_DEPTH)" | cmp -s - $(DESIGN_INPUTS)/context_depth || echo "$(CONTEXT_DEPTH)" > $(DESIGN_INPUTS)/context_depth)
$(shell echo "$(TILE_DIE_WIDTH) $(TILE_DIE_HEIGHT)" | cmp -s - $(DESIGN_INPUTS)/tile_outline \
  || echo "$(TILE_DIE_WIDTH) $(TILE_DIE_HEIGHT)" > $(DESIGN_INPUTS)/tile_outline)

# The levels' makefiles export their folders, so the derivative's make starts without them and sets its own.
DESIGN_EXPORTS = TILE_DIE_WIDTH TILE_DIE_HEIGHT TILE_BUILD TILE_NETLIST TILE_SDC TILE_IMAGE TOP_BUILD TOP_NETLIST \
  TOP_SDC TOP_TILE_LEF TOP_TILE_LIB TOP_TILE_LIB_FAST TOP_TILE_GDS TOP_IMAGE TILE_VIEWS CHECK_TILE_NETLIST \
  CHECK_TILE_SPEF CHECK_TOP_NETLIST CHECK_TOP_SPEF
ctx8-%:
	env $(addprefix -u ,$(DESIGN_EXPORTS)) $(MAKE) DESIGN=ctx8 $*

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
SYNTH_TILE := $(BUILD_ROOT)/tile/synth/finkel_tile.v
SYNTH_TOP := $(BUILD_ROOT)/top/synth/finkel_top.v
synth-tile: $(SYNTH_TILE)
synth-top: $(SYNTH_TOP)

$(SYNTH_TILE): $(RTL) constraints/finkel_tile.sdc tools/synth.tcl $(DESIGN_INPUTS)/context_depth | $(LIBS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) tile $(@D) $(LIB_DIR) $(CONTEXT_DEPTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/finkel_tile.area.txt

$(SYNTH_TOP): $(RTL) constraints/finkel_top.sdc tools/synth.tcl $(DESIGN_INPUTS)/context_depth | $(LIBS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) top $(@D) $(LIB_DIR) $(CONTEXT_DEPTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/finkel_top.area.txt

# Tile size over the accepted range of context depths
DEPTHS := 4 8 12
synth-depths: $(foreach depth,$(DEPTHS),build/synth/depth$(depth)/finkel_tile.v)

build/synth/depth%/finkel_tile.v: $(RTL) constraints/finkel_tile.sdc tools/synth.tcl | $(LIBS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) tile $(@D) $(LIB_DIR) $* > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@echo "depth $*:"; cat $(@D)/finkel_tile.area.txt

# CONSTRAINT CHECKS
# Each SDC is read on the synthesized netlist with ideal clocks and no wires. A run fails on an error or
# on any name that matches nothing, and check_setup findings are printed for review.
SDC_MODES := flow func shift capture
SDC_DIR ?= constraints

define check_sdc
	@mkdir -p $(BUILD_ROOT)/synth/sta
	@for mode in $(SDC_MODES); do \
	  sdc=$(SDC_DIR)/$(1)$$( [ $$mode = flow ] || echo .$$mode ).sdc; \
	  log=$(BUILD_ROOT)/synth/sta/$(1).$$mode.log; \
	  LIB_DIR=$(LIB_DIR) TOP=$(1) NETLISTS="$(2)" SDC=$$sdc $(TIME_NETLIST) constraints/check_sdc.tcl > $$log 2>&1 \
	    || { echo "$$sdc: error, see $$log"; exit 1; }; \
	  if grep -q 'not found' $$log; then grep 'not found' $$log; echo "$$sdc: unmatched names"; exit 1; fi; \
	  echo "$$sdc: $$(grep -c '^Warning: There' $$log) check_setup findings, $$(grep 'worst slack' $$log | tr '\n' ' ')"; \
	done
endef

check-sdc-tile: $(SYNTH_TILE)
	$(call check_sdc,finkel_tile,$(SYNTH_TILE))

check-sdc-top: $(SYNTH_TILE) $(SYNTH_TOP)
	$(call check_sdc,finkel_top,$(SYNTH_TILE) $(SYNTH_TOP))

include tools/equiv.mk

# PLACEMENT CHECKS
# Each placed level is read once with the flow SDC and once with each mode's SDC. A run fails on a name
# that matches nothing, an unconstrained endpoint (in the modes), a misplaced macro or an open supply pin.
CI_BUILD := $(BUILD_ROOT)/ci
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
# Steps run in order and stop at the first failure. Each step's result goes to build/ci/steps.txt. The
# derivative's bench runs after the base design's.
CI_STEPS := bench bench-ctx8 tile top floorplan equiv early-tile early-top
ci-bench = signoff run signoff/finkel_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench -j 8
ci-bench-ctx8 = signoff run signoff/finkel_top_ctx8.toml --only lock,design,bench --out $(CI_BUILD)/bench_ctx8 -j 8
ci-tile = $(MAKE) synth-tile tile-place place-check-tile tile-views
ci-top = $(MAKE) synth-top top-views top-place place-check-top
ci-floorplan = $(MAKE) tile-check top-check
ci-equiv = $(MAKE) equiv-tile equiv-top
ci-early-tile = signoff run signoff/$(SIGNOFF_TILE).toml --early $(TILE_BUILD)/place/finkel_tile.def \
  --out $(CI_BUILD)/early_tile -j 4
ci-early-top = signoff run signoff/$(SIGNOFF_TOP).toml --early $(TOP_BUILD)/place/finkel_top.def \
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
# The design's file lists the steps. Reports of the sign-off command go to build/signoff for both designs,
# under the configurations' names, and the steps' logs to the design's own folder.
SIGNOFF_OUT := build/signoff
SIGNOFF_LOGS := $(BUILD_ROOT)/signoff
# The levels' whole runs take the release bars, under which nothing may be open.
SIGNOFF_RELEASE ?= --release
signoff-tile = signoff run signoff/$(SIGNOFF_TILE).toml -j 4 $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/$(SIGNOFF_TILE)
signoff-tile-shift = signoff run signoff/$(SIGNOFF_TILE).toml -D variant=-scan_shift -D workload=scan_shift \
  --only power,ir -j 4 --out $(SIGNOFF_OUT)/$(SIGNOFF_TILE)-scan_shift
signoff-top = signoff run signoff/$(SIGNOFF_TOP).toml -j 4 $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP)
signoff-top-shift = signoff run signoff/$(SIGNOFF_TOP).toml -D variant=-scan_shift -D workload=scan_shift \
  --only power,ir -j 4 --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP)-scan_shift
signoff-step-tile = $(MAKE) synth-tile tile-final tile-views tile-check
signoff-step-top = $(MAKE) synth-top top-final top-check
signoff-step-own-checks = $(MAKE) checks
signoff-step-ir-maps = $(MAKE) ir-maps power-breakdown cell-counts spare-clusters tile-image-final top-image-final \
  tile-image-spares top-image-spares
signoff-step-handoff = $(MAKE) handoff handoff-check
# Crosstalk on the final layouts: the bound, the timing-window analysis and the noise screen
signoff-step-crosstalk = $(MAKE) crosstalk
# The metal-only ECO stage is proven on an unreleased variant of each level, with the base layers frozen.
signoff-step-eco-proof = $(MAKE) eco-tile-proof eco-top-proof eco-refusals
signoff-tile-eco = signoff run signoff/$(SIGNOFF_TILE)_eco.toml --only logic,timing,decks,routing -j 4 \
  --out $(SIGNOFF_OUT)/$(SIGNOFF_TILE)_eco
signoff-top-eco = signoff run signoff/$(SIGNOFF_TOP)_eco.toml --only logic,timing,decks,routing -j 4 \
  --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP)_eco

# RECORD
# The sign-off command renews runs/signoff.csv only in a run without the release bars, so after a change that
# moves the figures the record is written by this target on the built levels and committed ahead of the release.
.PHONY: signoff-record
signoff-record:
	$(MAKE) synth-tile tile-final tile-views synth-top top-final
	signoff run signoff/$(SIGNOFF_TILE).toml -j 4 --record --out $(SIGNOFF_OUT)/$(SIGNOFF_TILE)
	signoff run signoff/$(SIGNOFF_TOP).toml -j 4 --record --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP)

# The base's run also signs off the derivative, side by side, each design on its own steps and logs. The
# libraries that both read are copied first. Both designs' hand-off views must share one library, so their
# merge check runs once both are written.
.PHONY: signoff signoff-design
signoff:
ifeq ($(DESIGN),base)
	$(MAKE) --no-print-directory $(LIBS) $(CHECK_SEQ_LIBS)
	@mkdir -p build/ctx8
	@$(MAKE) --no-print-directory ctx8-signoff-design > build/ctx8/signoff.log 2>&1 & derivative=$$!; \
	  $(MAKE) --no-print-directory signoff-design; base=$$?; \
	  wait $$derivative; derivative=$$?; \
	  echo "== derivative (build/ctx8/signoff.log)"; grep -h '^pass\|^fail' build/ctx8/signoff.log; \
	  echo "== handoff-merge-check"; \
	  if $(MAKE) --no-print-directory handoff-merge-check > build/signoff/handoff-merge-check.log 2>&1; \
	  then merge=0; echo "pass handoff-merge-check"; else merge=1; echo "fail handoff-merge-check"; fi; \
	  tail -n 5 build/signoff/handoff-merge-check.log; \
	  [ $$base -eq 0 ] && [ $$derivative -eq 0 ] && [ $$merge -eq 0 ]
else
	$(MAKE) --no-print-directory signoff-design
endif

# A step of SIGNOFF_BACKGROUND starts after the steps ahead of it and runs beside the later ones,
# which only read the final layouts that it reads too. Its result is taken at the end.
SIGNOFF_BACKGROUND := crosstalk

signoff-design:
	@mkdir -p $(SIGNOFF_OUT) $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/steps.txt $(SIGNOFF_LOGS)/*.status
	@status=0; background=""; \
	$(foreach step,$(SIGNOFF_STEPS),\
	  command='$(or $(signoff-step-$(step)),$($(step)))'; echo "== $(step): $$command"; \
	  if [ "$(filter $(step),$(SIGNOFF_BACKGROUND))" ]; then \
	    { if $$command > $(SIGNOFF_LOGS)/$(step).log 2>&1; then echo pass; else echo fail; fi \
	      > $(SIGNOFF_LOGS)/$(step).status; } & background="$$background $(step)"; \
	  else \
	    if $$command > $(SIGNOFF_LOGS)/$(step).log 2>&1; then result=pass; else result=fail; status=1; fi; \
	    tail -n 5 $(SIGNOFF_LOGS)/$(step).log; \
	    echo "$$result $(DESIGN) $(step)" | tee -a $(SIGNOFF_LOGS)/steps.txt; \
	  fi;) \
	wait; \
	for step in $$background; do \
	  echo "== $$step (beside the later steps)"; tail -n 5 $(SIGNOFF_LOGS)/$$step.log; \
	  result=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo fail); [ "$$result" = pass ] || status=1; \
	  echo "$$result $(DESIGN) $$step" | tee -a $(SIGNOFF_LOGS)/steps.txt; \
	done; \
	exit $$status
-include scripts/crosstalk.mk
