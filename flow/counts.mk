# CELL COUNTS
# Cells of each level's final layout by kind, against its synthesized netlist. The layouts are read as
# they stand and never rebuilt from here.
COUNTS_DIR ?= $(BUILD_ROOT)/counts
COUNTS_TILE_DEF ?= $(BUILD_ROOT)/tile/final/finkel_tile.def
COUNTS_TILE_NETLIST ?= $(BUILD_ROOT)/tile/synth/finkel_tile.v
COUNTS_TOP_DEF ?= $(BUILD_ROOT)/top/final/finkel_top.def
COUNTS_TOP_NETLIST ?= $(BUILD_ROOT)/top/synth/finkel_top.v
PYTHON ?= python3

.PHONY: cell-counts cell-counts-bad spare-clusters

cell-counts:
	@mkdir -p $(COUNTS_DIR)
	$(PYTHON) scripts/cell_counts.py --def $(COUNTS_TILE_DEF) --netlist $(COUNTS_TILE_NETLIST) --label finkel_tile \
	  > $(COUNTS_DIR)/cell_counts.tsv
	$(PYTHON) scripts/cell_counts.py --def $(COUNTS_TOP_DEF) --netlist $(COUNTS_TOP_NETLIST) --label finkel_top \
	  >> $(COUNTS_DIR)/cell_counts.tsv
	cat $(COUNTS_DIR)/cell_counts.tsv

# A cell of no known kind must stop the count.
cell-counts-bad:
	@mkdir -p $(COUNTS_DIR)
	! $(PYTHON) scripts/cell_counts.py --def tests/cases/cell_counts/unknown_kind.def > $(COUNTS_DIR)/bad.log 2>&1
	grep -q 'split3 .* is of no known kind' $(COUNTS_DIR)/bad.log
	@echo "cell-counts-bad: the unknown cell stopped the count"

# SPARE CLUSTERS
# Extents, kinds and spacing of the spare clusters of each level's final layout, for the integration notes.
COUNTS_CELL_LEF ?= $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

spare-clusters:
	@mkdir -p $(COUNTS_DIR)
	$(PYTHON) scripts/spare_clusters.py --def $(COUNTS_TILE_DEF) --lef $(COUNTS_CELL_LEF) --label finkel_tile \
	  > $(COUNTS_DIR)/spare_clusters.txt
	$(PYTHON) scripts/spare_clusters.py --def $(COUNTS_TOP_DEF) --lef $(COUNTS_CELL_LEF) --label finkel_top \
	  >> $(COUNTS_DIR)/spare_clusters.txt
	cat $(COUNTS_DIR)/spare_clusters.txt

# REPAIR BUFFERS
# The top's setup and design repair cells by the group of the net that they serve. Lengths and slack come
# from the earlier layout with its repair cells taken out, the counts from the later one.
REPAIR_BEFORE ?= place
REPAIR_AFTER ?= final

.PHONY: repair-buffers

repair-buffers:
	@mkdir -p $(COUNTS_DIR)
	for stage in $(REPAIR_BEFORE) $(REPAIR_AFTER); do \
	  REPAIR_STAGE=$$stage REPAIR_STRIP=1 REPAIR_OUT=$(COUNTS_DIR)/repair_nets_$$stage.tsv \
	    $(PNR) scripts/repair_buffers.tcl > $(COUNTS_DIR)/repair_nets_$$stage.log 2>&1 \
	    || { tail -n 20 $(COUNTS_DIR)/repair_nets_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/repair_buffers.py $(COUNTS_DIR)/repair_nets_$(REPAIR_BEFORE).tsv \
	  $(COUNTS_DIR)/repair_nets_$(REPAIR_AFTER).tsv --nets 12 > $(COUNTS_DIR)/repair_buffers.tsv
	cat $(COUNTS_DIR)/repair_buffers.tsv

# HOLD BUFFER CHAINS
# A sample of the top's hold-buffer chains by the load or port that they serve, each on its worst hold path
# read nominally and under the coupling model, with the buffers' own delay apart. The final layout is read
# with its extraction; a stage's layout (HOLD_CHAIN_STAGE=cts) with placement estimates, as its repair saw it.
HOLD_CHAIN_STAGE ?= final
HOLD_CHAIN_WIRES ?= $(if $(filter final,$(HOLD_CHAIN_STAGE)),extracted,placement)
HOLD_CHAIN_SAMPLE ?= 30
HOLD_CHAIN_MARGIN ?= $(shell awk '$$1 == "set" && $$2 == "window_hold_margin" {print $$3}' flow/top/settings.tcl)
HOLD_CHAIN_FILE = $(COUNTS_DIR)/hold_chains_$(HOLD_CHAIN_STAGE)_$(HOLD_CHAIN_WIRES)

.PHONY: hold-chains hold-chains-bad

hold-chains:
	@mkdir -p $(COUNTS_DIR)
	HOLD_CHAIN_STAGE=$(HOLD_CHAIN_STAGE) HOLD_CHAIN_WIRES=$(HOLD_CHAIN_WIRES) HOLD_CHAIN_SAMPLE=$(HOLD_CHAIN_SAMPLE) \
	  HOLD_CHAIN_OUT=$(HOLD_CHAIN_FILE).tsv $(PNR) scripts/hold_chains.tcl > $(HOLD_CHAIN_FILE).log 2>&1 \
	  || { tail -n 20 $(HOLD_CHAIN_FILE).log; exit 1; }
	grep -h '^hold buffers: .*class' $(HOLD_CHAIN_FILE).log > $(HOLD_CHAIN_FILE).txt
	$(PYTHON) scripts/hold_chains.py top=$(HOLD_CHAIN_FILE).tsv --margin $(HOLD_CHAIN_MARGIN) >> $(HOLD_CHAIN_FILE).txt
	cat $(HOLD_CHAIN_FILE).txt

# A slack that is no number must stop the table.
hold-chains-bad:
	@mkdir -p $(COUNTS_DIR)
	! $(PYTHON) scripts/hold_chains.py top=tests/cases/hold_chains/unparsed.tsv --margin 3 > $(COUNTS_DIR)/hold_chains_bad.log 2>&1
	grep -q 'unparsed line for hold72062' $(COUNTS_DIR)/hold_chains_bad.log
	@echo "hold-chains-bad: the unparsed slack stopped the table"
