# EQUIVALENCE
# eqcheck finds no relation between the RTL's registers and the scan-stitched flops in one job, so the
# tile is proved in steps: the RTL against the synthesized netlist, then that netlist against the placed
# and the final one, flop by flop with scan_en held at 0 and the scan outputs taken off both.
EQUIV_BUILD := $(BUILD_ROOT)/equiv
TILE_FINAL ?= $(TILE_BUILD)/final/finkel_tile
EQUIV_CELL_LIBS = $(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBS))
TILE_RTL := rtl/finkel_pkg.sv rtl/finkel_clock_gate.sv rtl/finkel_pe_product.sv rtl/finkel_pe_mac.sv \
            rtl/finkel_pe.sv rtl/finkel_tile.sv

TOP_RTL = rtl/finkel_pkg.sv $(filter-out rtl/finkel_pkg.sv,$(RTL))

.PHONY: equiv-tile equiv-top

equiv-tile: $(EQUIV_BUILD)/tile_rtl/passed $(EQUIV_BUILD)/tile_place/passed $(EQUIV_BUILD)/tile_final/passed

$(EQUIV_BUILD)/tile_rtl/passed: $(TILE_RTL) $(SYNTH_TILE) tools/equiv.py | $(LIBS)
	$(EQUIV) --out $(@D) --top finkel_tile --golden-rtl $(TILE_RTL) --define FINKEL_CONTEXT_DEPTH=$(CONTEXT_DEPTH) \
	  --candidate $(SYNTH_TILE) --lib $(EQUIV_CELL_LIBS) --clock clk
	touch $@

$(EQUIV_BUILD)/tile_place/passed: $(SYNTH_TILE) $(call TILE_DB,place) tools/equiv.py | $(LIBS)
	$(EQUIV) --out $(@D) --top finkel_tile --golden-netlist $(SYNTH_TILE) \
	  --candidate $(TILE_BUILD)/place/finkel_tile.v --lib $(EQUIV_CELL_LIBS) --clock clk \
	  --remove-port scan_out --const scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R
	touch $@

$(EQUIV_BUILD)/tile_final/passed: $(SYNTH_TILE) $(TILE_FINAL).v tools/equiv.py | $(LIBS)
	$(EQUIV) --out $(@D) --top finkel_tile --golden-netlist $(SYNTH_TILE) \
	  --candidate $(TILE_FINAL).v --lib $(EQUIV_CELL_LIBS) --clock clk \
	  --remove-port scan_out --const scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R
	touch $@

# The top's synthesized netlist against its RTL, with the tiles and SRAMs compared at their pins. The top
# has clk_core and scan_clk, so glitches and crossings are left to timing.
equiv-top: $(EQUIV_BUILD)/top_rtl/passed

$(EQUIV_BUILD)/top_rtl/passed: $(RTL) $(SYNTH_TOP) tools/equiv.py | $(LIBS)
	$(EQUIV) --out $(@D) --top finkel_top --golden-rtl $(TOP_RTL) --define FINKEL_CONTEXT_DEPTH=$(CONTEXT_DEPTH) --blackbox finkel_tile \
	  --candidate $(SYNTH_TOP) --lib $(EQUIV_CELL_LIBS) $(LIB_DIR)/fakeram7_256x34.lib \
	  --clock clk_core scan_clk --control-rule-off
	touch $@
