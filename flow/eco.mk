# METAL-ONLY ECO
# A level's final layout is copied, a list of edits wires its spare cells, only the touched nets are routed
# again and the variant is written to a folder of its own. A real change names its own list and folder:
#   make eco-tile ECO_TILE_EDITS=eco/NAME.edits ECO_TILE_OUT=build/eco/NAME
ECO_FLOW := flow/eco

# Each design has its own proof lists, since net and cell names differ between the designs' layouts.
ECO_BUILD := $(BUILD_ROOT)/eco
ECO_TILE_BASE ?= $(TILE_BUILD)/final/finkel_tile
ECO_TILE_EDITS ?= $(ECO_LISTS)/proof_tile.edits
ECO_TILE_OUT ?= $(ECO_BUILD)/tile
ECO_TOP_BASE ?= $(TOP_BUILD)/final/finkel_top
ECO_TOP_EDITS ?= $(ECO_LISTS)/proof_top.edits
ECO_TOP_OUT ?= $(ECO_BUILD)/top

.PHONY: eco-tile eco-top eco-tile-proof eco-top-proof eco-refusals FORCE

eco-tile: $(ECO_TILE_OUT)/final/finkel_tile.gds $(ECO_TILE_OUT)/final/finkel_tile.spef
eco-top: $(ECO_TOP_OUT)/final/finkel_top.gds $(ECO_TOP_OUT)/final/finkel_top.spef

eco-tile-proof:
	$(MAKE) eco-tile ECO_TILE_EDITS=$(ECO_LISTS)/proof_tile.edits ECO_TILE_OUT=$(ECO_BUILD)/tile

eco-top-proof:
	$(MAKE) eco-top ECO_TOP_EDITS=$(ECO_LISTS)/proof_top.edits ECO_TOP_OUT=$(ECO_BUILD)/top

# STAGES
# $(1) design, $(2) base layout without suffix, $(3) edit list, $(4) output folder, $(5) signal layers,
# $(6) clock layers. The base is never named as a prerequisite, because make would otherwise rebuild the
# level from its own rules. Its checksums are kept beside the copy instead and renewed only when the
# base's content changes, so that a rebuilt level is copied again and every later stage follows it.
define eco_stages
$(4)/start/base.sha256: FORCE
	@test -f $(2).odb -a -f $(2).def || { echo "$(2): no final layout to start from"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(2).odb $(2).def > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(2): new base layout"; fi

$(4)/start/$(1).odb $(4)/start/$(1).def &: $(4)/start/base.sha256
	cp $(2).odb $(2).def $$(@D)/

# The list is copied only when its text changes, so that another list with the same folder rebuilds.
$(4)/edit/edits.txt: FORCE
	@mkdir -p $$(@D)
	@cmp -s $(3) $$@ || cp $(3) $$@

$(4)/edit/$(1).odb: $(4)/start/$(1).odb $(4)/edit/edits.txt $(ECO_FLOW)/edit.tcl
	ECO_DESIGN=$(1) ECO_DIR=$(4) ECO_START_DB=$$< ECO_EDITS=$(4)/edit/edits.txt \
	  $(PNR) $(ECO_FLOW)/edit.tcl > $$(@D)/edit.log 2>&1 || { tail -n 20 $$(@D)/edit.log; exit 1; }

$(4)/route/$(1).odb: $(4)/edit/$(1).odb $(ECO_FLOW)/route.tcl
	@mkdir -p $$(@D)
	ECO_DESIGN=$(1) ECO_DIR=$(4) ECO_SIGNAL_LAYERS=$(5) ECO_CLOCK_LAYERS=$(6) \
	  $(PNR) $(ECO_FLOW)/route.tcl > $$(@D)/route.log 2>&1 || { tail -n 20 $$(@D)/route.log; exit 1; }

$(4)/final/$(1).def $(4)/final/$(1).v $(4)/final/$(1).spef &: $(4)/route/$(1).odb $(ECO_FLOW)/final.tcl
	@mkdir -p $$(@D)
	ECO_DESIGN=$(1) ECO_DIR=$(4) $(PNR) $(ECO_FLOW)/final.tcl > $$(@D)/final.log 2>&1 \
	  || { tail -n 20 $$(@D)/final.log; exit 1; }
endef

# Signal and clock layers of each level's route stage
$(eval $(call eco_stages,finkel_tile,$(ECO_TILE_BASE),$(ECO_TILE_EDITS),$(ECO_TILE_OUT),M2-M5,M2-M5))
$(eval $(call eco_stages,finkel_top,$(ECO_TOP_BASE),$(ECO_TOP_EDITS),$(ECO_TOP_OUT),M2-M7,M4-M7))

# GDS
# The same scripts and cell layouts as the levels' own GDS. The top takes the released tile's layout.
$(ECO_TILE_OUT)/final/finkel_tile.gds: $(ECO_TILE_OUT)/final/finkel_tile.def flow/common/def_to_gds.py
	$(PYTHON) flow/common/def_to_gds.py --def $< --top finkel_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --out $@.tmp > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	mv $@.tmp $@

$(ECO_TOP_OUT)/final/finkel_top.gds: $(ECO_TOP_OUT)/final/finkel_top.def $(TOP_FLOW)/gds.py
	@test -f $(TOP_TILE_GDS) || { echo "$(TOP_TILE_GDS): no tile layout"; exit 1; }
	TOP_GDS_DEF=$< TOP_GDS_OUT=$@ TOP_GDS_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	TOP_GDS_LEFS="$(TOP_GDS_LEFS)" TOP_GDS_CELLS="$(TOP_GDS_CELLS)" TOP_GDS_EMPTY="$(TOP_GDS_EMPTY)" \
	  klayout -zz -r $(TOP_FLOW)/gds.py > $(@D)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/gds.log; exit 1; }
	tail -n 1 $(@D)/gds.log

# REFUSALS
# Each list must stop the edit step with its message: a cell that is no spare, a spare that the proof's
# edit has taken (read from that edit's database), and a net that does not exist.
ECO_REFUSALS := not_spare:$(ECO_LISTS)/refused/not_spare.edits:start:'is not a spare cell' \
  in_use:$(ECO_LISTS)/refused/in_use.edits:edit:'is in use already' \
  no_net:$(ECO_LISTS)/refused/no_net.edits:start:'no net '

eco-refusals:
	@$(MAKE) --no-print-directory $(ECO_BUILD)/tile/edit/finkel_tile.odb ECO_TILE_EDITS=$(ECO_LISTS)/proof_tile.edits \
	  ECO_TILE_OUT=$(ECO_BUILD)/tile
	@mkdir -p $(ECO_BUILD)/refused
	@for case in $(ECO_REFUSALS); do \
	  name=$${case%%:*}; rest=$${case#*:}; edits=$${rest%%:*}; rest=$${rest#*:}; stage=$${rest%%:*}; \
	  message=$${rest#*:}; log=$(ECO_BUILD)/refused/$$name.log; \
	  if ECO_DESIGN=finkel_tile ECO_DIR=$(ECO_BUILD)/refused/$$name ECO_START_DB=$(ECO_BUILD)/tile/$$stage/finkel_tile.odb \
	    ECO_EDITS=$$edits $(PNR) $(ECO_FLOW)/edit.tcl > $$log 2>&1; then \
	    echo "$$edits: accepted, but must be refused"; exit 1; \
	  fi; \
	  grep -q -- "$$message" $$log || { tail -n 5 $$log; echo "$$edits: failed without '$$message'"; exit 1; }; \
	  echo "$$edits: refused, $$(grep -m 1 -- "$$message" $$log)"; \
	done
