# PROJECT CHECKS
# Each check reads the final views unless its variables name other files. checks-placed runs the same
# checks on the placed layouts, with parasitics estimated from the placement.
CHECK_BUILD ?= $(BUILD_ROOT)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

CHECK_TILE_NETLIST ?= $(BUILD_ROOT)/tile/final/finkel_tile.v
CHECK_TILE_SPEF ?= $(BUILD_ROOT)/tile/final/finkel_tile.spef
CHECK_TILE_DEF ?= $(BUILD_ROOT)/tile/final/finkel_tile.def
CHECK_TILE_CHAINS ?= $(BUILD_ROOT)/tile/stitch/scan_chains.txt
CHECK_TOP_NETLIST ?= $(BUILD_ROOT)/top/final/finkel_top.v
CHECK_TOP_SPEF ?= $(BUILD_ROOT)/top/final/finkel_top.spef
CHECK_TOP_CHAINS ?= $(BUILD_ROOT)/top/stitch/scan_chains.txt
CHECK_SRAM_MODEL ?= models/fakeram7_256x34.v
CHECK_RTL ?= rtl/finkel_pkg.sv $(filter-out rtl/finkel_pkg.sv,$(wildcard rtl/*.sv))
export CHECK_TILE_NETLIST CHECK_TILE_SPEF CHECK_TOP_NETLIST CHECK_TOP_SPEF

# Sign-off reports for the IR sum, as WORKLOAD:TILE_REPORT:TOP_REPORT
CHECK_IR_RUNS ?= workload:build/signoff/$(SIGNOFF_TILE)/report.json:build/signoff/$(SIGNOFF_TOP)/report.json \
  scan_shift:build/signoff/$(SIGNOFF_TILE)-scan_shift/report.json:build/signoff/$(SIGNOFF_TOP)-scan_shift/report.json

# LIMITS
CHECK_SKEW_LIMIT_PS ?= 100
CHECK_SLVT_LIMIT_PCT ?= 32
CHECK_UTILIZATION_PCT ?= 54
CHECK_UTILIZATION_POINTS ?= 5
CHECK_IR_LIMIT_PCT ?= 2.4
CHECK_SETTLE_NS ?= 20

# Checks that run others call make again with the file that included this one.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_TIMING_RUNS := func.slow func.fast shift.slow shift.fast capture.slow capture.fast
CHECKS := check-timing check-skew check-scan-en check-slvt check-utilization check-ir check-scan-flush \
  check-bist check-control-x

.PHONY: checks checks-placed checks-bad $(CHECKS) check-scan-flush-tile check-scan-flush-top \
  check-bist-clean check-bist-fault check-control-x-rtl check-control-x-netlist check-placed-views

# ALL CHECKS
# Every check runs even after one fails, and the list of failures comes last.
checks:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "all checks passed"

# CLOCK GATE VIEWS
# The kit's clock gates pass a clock edge only 'when' ENA or SE is high, which OpenROAD's timer reads as no
# edge at all once case analysis holds SE high: the AXI clock gate in both test modes and every tile gate in
# shift. The flat sessions read copies of the sequential libraries with that condition taken off the gates'
# two timing arcs (ten cells), so that the registers behind them stay timed.
CHECK_LIB := build/checks-lib
CHECK_SEQ_LIBS := $(foreach vt,R L SL,$(foreach corner,SS FF,$(CHECK_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(CHECK_LIB)/%.lib: $(CHECK_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/^ *timing *\(/ {timing = 1} /^ *internal_power *\(/ {timing = 0} \
	  !(timing && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $< > $@.tmp
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) -eq 20
	mv $@.tmp $@

# FLAT TIMING
# One session for each mode and corner, six at a time: setup and hold at the slow corner, hold at the fast
# one. They run in OpenROAD's timer, as sign-off does. The layout tool's timer gives a port path no clock
# reconvergence credit between its reference register and the capturing register, which turned the AXI
# inputs' hold in capture mode at FF from +29.2 ps into -3.5 ps.
CHECK_TIMER ?= openroad -exit -no_splash -threads 2

check-timing:
	@mkdir -p $(CHECK_BUILD)/timing
	@$(CHECK_MAKE) -j 6 --keep-going $(addprefix check-timing-,$(CHECK_TIMING_RUNS)) > $(CHECK_BUILD)/timing.log 2>&1; \
	  status=$$?; grep -h '^RESULT\|^Error' $(CHECK_BUILD)/timing.log | sort; \
	  if [ $$status -ne 0 ]; then echo "flat timing failed"; exit 1; fi

CHECK_SDC_DIR ?= constraints

check-timing-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(CHECK_BUILD)/timing
	@CHECK_SEQ_LIB_DIR=$(CHECK_LIB) CORNER=$(subst .,,$(suffix $*)) MODE=$(basename $*) SDC=$(CHECK_SDC_DIR)/finkel_top.$(basename $*).sdc \
	  REPORT_DIR=$(CHECK_BUILD)/timing $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECK_BUILD)/timing/$*.log 2>&1 \
	  || { grep -h '^RESULT' $(CHECK_BUILD)/timing/$*.log; grep -h '^Error' $(CHECK_BUILD)/timing/$*.log; exit 1; }
	@grep -h '^RESULT' $(CHECK_BUILD)/timing/$*.log

# SHIFT SKEW AND SCAN_EN
check-skew: $(CHECK_SEQ_LIBS)
	@mkdir -p $(CHECK_BUILD)
	@CHECK_SEQ_LIB_DIR=$(CHECK_LIB) CORNER=slow SDC=constraints/finkel_top.shift.sdc SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT_PS) \
	  $(TIME_NETLIST) scripts/shift_skew.tcl > $(CHECK_BUILD)/skew.log 2>&1 \
	  || { grep -h '^RESULT' $(CHECK_BUILD)/skew.log; grep -h '^Error' $(CHECK_BUILD)/skew.log; exit 1; }
	@grep -h '^RESULT' $(CHECK_BUILD)/skew.log

check-scan-en: $(CHECK_SEQ_LIBS)
	@mkdir -p $(CHECK_BUILD)
	@CHECK_SEQ_LIB_DIR=$(CHECK_LIB) CORNER=slow SETTLE_NS=$(CHECK_SETTLE_NS) $(TIME_NETLIST) scripts/scan_en_arrival.tcl > $(CHECK_BUILD)/scan_en.log 2>&1 \
	  || { grep -h '^RESULT' $(CHECK_BUILD)/scan_en.log; grep -h '^Error' $(CHECK_BUILD)/scan_en.log; exit 1; }
	@grep -h '^RESULT' $(CHECK_BUILD)/scan_en.log

# CELLS, AREA AND IR
check-slvt:
	@$(PYTHON) scripts/slvt_share.py --limit $(CHECK_SLVT_LIMIT_PCT) \
	  finkel_tile=$(CHECK_TILE_NETLIST) finkel_top=$(CHECK_TOP_NETLIST)

check-utilization:
	@$(PYTHON) scripts/tile_utilization.py --def $(CHECK_TILE_DEF) \
	  --target $(CHECK_UTILIZATION_PCT) --tolerance $(CHECK_UTILIZATION_POINTS) \
	  --lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-ir:
	@$(PYTHON) scripts/ir_sum.py --limit $(CHECK_IR_LIMIT_PCT) \
	  $(foreach run,$(CHECK_IR_RUNS),--workload $(subst :, ,$(run)))

# SIMULATION
# The kit's RVT models are read where they lie, with generated shells for the LVT and SLVT cells.
CHECK_SIM := $(CHECK_BUILD)/sim
CHECK_CELL_MODELS := $(addprefix $(CHECK_PLATFORM)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIMULATE_OPTIONS ?=

$(CHECK_SIM)/cells.f: scripts/vt_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/vt_models.py --out $(@D)/vt_models.v $(CHECK_CELL_MODELS)
	printf -- '-v %s\n' $(CHECK_CELL_MODELS) $(@D)/vt_models.v > $@

# simulate: name, then sources and plusargs; the log is $(CHECK_SIM)/NAME.log
define simulate
	@mkdir -p $(CHECK_SIM)
	@$(SIMULATE) $(SIMULATE_OPTIONS) +nospecify -f $(CHECK_SIM)/cells.f $(2) > $(CHECK_SIM)/$(1).log 2>&1 \
	  || { grep -h '^RESULT\|^bist\|^scan flush\|^control_x' $(CHECK_SIM)/$(1).log | tail -n 20; tail -n 3 $(CHECK_SIM)/$(1).log; exit 1; }
	@grep -h '^RESULT' $(CHECK_SIM)/$(1).log
endef

check-scan-flush: check-scan-flush-tile check-scan-flush-top

check-scan-flush-tile: $(CHECK_SIM)/cells.f
	@$(PYTHON) scripts/scan_chains.py --tile $(CHECK_TILE_CHAINS) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --out $(CHECK_SIM)/chains_tile.f > $(CHECK_SIM)/chains_tile.txt
	@grep '^scan flops' $(CHECK_SIM)/chains_tile.txt
	$(call simulate,scan_flush_tile,+define+TILE $(CHECK_TILE_NETLIST) scripts/sim/scan_flush_tb.sv -f $(CHECK_SIM)/chains_tile.f)

check-scan-flush-top: $(CHECK_SIM)/cells.f
	@$(PYTHON) scripts/scan_chains.py --tile $(CHECK_TILE_CHAINS) --top $(CHECK_TOP_CHAINS) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --out $(CHECK_SIM)/chains_top.f > $(CHECK_SIM)/chains_top.txt
	@grep '^scan flops' $(CHECK_SIM)/chains_top.txt
	$(call simulate,scan_flush_top,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SRAM_MODEL) \
	  scripts/sim/scan_flush_tb.sv -f $(CHECK_SIM)/chains_top.f)

# The BIST check runs twice: on the clean SRAM model, where every bank must pass, and with one bit stuck at
# one word, where that bank must report that word as its first failure.
CHECK_BIST_BANK ?= 3
CHECK_BIST_ADDRESS ?= 181
CHECK_BIST_BIT ?= 5
CHECK_BIST_EXPECT_BANK ?= $(CHECK_BIST_BANK)
CHECK_BIST_EXPECT_ADDRESS ?= $(CHECK_BIST_ADDRESS)

check-bist: check-bist-clean check-bist-fault

check-bist-clean: $(CHECK_SIM)/cells.f
	$(call simulate,bist,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SRAM_MODEL) \
	  scripts/sim/top_checks_tb.sv +test=bist)

check-bist-fault: $(CHECK_SIM)/cells.f
	@$(PYTHON) scripts/stuck_sram.py --bank $(CHECK_BIST_BANK) --address $(CHECK_BIST_ADDRESS) --bit $(CHECK_BIST_BIT) \
	  $(CHECK_SRAM_MODEL) $(CHECK_SIM)/fakeram7_256x34_stuck.v
	$(call simulate,bist_fault,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SIM)/fakeram7_256x34_stuck.v \
	  scripts/sim/top_checks_tb.sv +test=bist +fail_bank=$(CHECK_BIST_EXPECT_BANK) +fail_address=$(CHECK_BIST_EXPECT_ADDRESS))

# Both runs are part of the check, so a missing netlist fails it.
check-control-x: check-control-x-rtl check-control-x-netlist

check-control-x-rtl: $(CHECK_SIM)/cells.f
	$(call simulate,control_x_rtl,+define+FINKEL_CONTEXT_DEPTH=$(CONTEXT_DEPTH) $(CHECK_RTL) $(CHECK_SRAM_MODEL) \
	  scripts/sim/top_checks_tb.sv +test=control_x)

check-control-x-netlist: $(CHECK_SIM)/cells.f
	@for netlist in $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST); do \
	  test -s $$netlist || { echo "control_x: netlist $$netlist is missing"; exit 1; }; \
	done
	$(call simulate,control_x_netlist,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SRAM_MODEL) \
	  scripts/sim/top_checks_tb.sv +test=control_x)

# PLACED LAYOUTS
# Netlists and placement parasitics of the placed levels, for the checks before the final views exist.
# The placed databases are read as they stand and never remade from here, because their own rules
# would run the layout flow.
CHECK_PLACED := $(CHECK_BUILD)/place

$(CHECK_PLACED)/finkel_tile.v: scripts/placed_views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(@D) DESIGN=finkel_tile PLACED_DB=$(BUILD_ROOT)/tile/place/finkel_tile.odb $(PNR) scripts/placed_views.tcl > $(@D)/finkel_tile.log 2>&1 \
	  || { tail -n 5 $(@D)/finkel_tile.log; exit 1; }

$(CHECK_PLACED)/finkel_top.v: scripts/placed_views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(@D) DESIGN=finkel_top PLACED_DB=$(BUILD_ROOT)/top/place/finkel_top.odb MACRO_LEFS="$(CHECK_PLATFORM)/lef/fakeram7_256x34.lef \
	  $(BUILD_ROOT)/tile/abstract/finkel_tile.lef" $(PNR) scripts/placed_views.tcl > $(@D)/finkel_top.log 2>&1 \
	  || { tail -n 5 $(@D)/finkel_top.log; exit 1; }

check-placed-views: $(CHECK_PLACED)/finkel_tile.v $(CHECK_PLACED)/finkel_top.v

checks-placed: check-placed-views
	@$(CHECK_MAKE) checks CHECK_BUILD=$(CHECK_BUILD)/placed \
	  CHECK_TILE_NETLIST=$(CHECK_PLACED)/finkel_tile.v CHECK_TILE_SPEF=$(CHECK_PLACED)/finkel_tile.spef \
	  CHECK_TOP_NETLIST=$(CHECK_PLACED)/finkel_top.v CHECK_TOP_SPEF=$(CHECK_PLACED)/finkel_top.spef \
	  CHECK_TILE_DEF=$(BUILD_ROOT)/tile/place/finkel_tile.def CHECK_TILE_CHAINS=$(BUILD_ROOT)/tile/scan/scan_chains.txt \
	  CHECK_TOP_CHAINS=$(BUILD_ROOT)/top/place/scan_chains.txt

# BAD INPUTS
# Each check is run once on an input that it must refuse, and the run must fail for that reason.
CHECK_BAD := $(CHECK_BUILD)/bad

# expect_failure: target, variables, text that the failing run must print
define expect_failure
	@mkdir -p $(CHECK_BAD)
	@if $(CHECK_MAKE) $(1) CHECK_BUILD=$(CHECK_BAD)/$(1) $(2) > $(CHECK_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; \
	elif grep -q '$(3)' $(CHECK_BAD)/$(1).log; then \
	  echo "$(1): fails as it should: $$(grep -m 1 '$(3)' $(CHECK_BAD)/$(1).log)"; \
	else \
	  tail -n 5 $(CHECK_BAD)/$(1).log; echo "$(1): failed for another reason"; exit 1; \
	fi
endef

CHECK_PLACED_VARS := CHECK_TILE_NETLIST=$(CHECK_PLACED)/finkel_tile.v CHECK_TILE_SPEF=$(CHECK_PLACED)/finkel_tile.spef \
  CHECK_TOP_NETLIST=$(CHECK_PLACED)/finkel_top.v CHECK_TOP_SPEF=$(CHECK_PLACED)/finkel_top.spef

checks-bad: check-placed-views $(CHECK_SIM)/cells.f
	$(call expect_failure,check-timing-func.slow,$(CHECK_PLACED_VARS) CHECK_TOP_SPEF=$(CHECK_BAD)/missing.spef,cannot read)
	$(call expect_failure,check-timing-func.slow,$(CHECK_PLACED_VARS) CHECK_SDC_DIR=tests/cases/flat_timing,is not of the form)
	$(call expect_failure,check-skew,$(CHECK_PLACED_VARS) CHECK_SKEW_LIMIT_PS=0,exceeds 0 ps)
	$(call expect_failure,check-scan-en,$(CHECK_PLACED_VARS) CHECK_SETTLE_NS=1,settles after)
	$(call expect_failure,check-slvt,CHECK_TILE_NETLIST=tests/cases/slvt/finkel_tile.v \
	  CHECK_TOP_NETLIST=$(CHECK_PLACED)/finkel_top.v,SLVT share exceeds)
	$(call expect_failure,check-utilization,CHECK_TILE_DEF=tests/cases/utilization/finkel_tile.def,is outside)
	$(call expect_failure,check-ir,CHECK_IR_RUNS="workload:tests/cases/ir_sum/tile_workload.json:tests/cases/ir_sum/top_workload.json \
	  scan_shift:tests/cases/ir_sum/tile_workload.json:tests/cases/ir_sum/top_scan_shift_high.json",sum exceeds)
	$(call expect_failure,check-ir,CHECK_IR_RUNS="workload:tests/cases/ir_sum/tile_no_ir.json:tests/cases/ir_sum/top_workload.json",no ir_drop_pct)
	$(call expect_failure,check-scan-flush-tile,CHECK_TILE_NETLIST=$(CHECK_PLACED)/finkel_tile.v \
	  CHECK_TILE_CHAINS=tests/cases/scan_chains/finkel_tile.txt,scan flush failed)
	@mkdir -p $(CHECK_BAD)
	$(PYTHON) scripts/stuck_sram.py --bank 3 --bit 5 $(CHECK_SRAM_MODEL) $(CHECK_BAD)/fakeram7_256x34_stuck.v
	$(call expect_failure,check-bist-clean,$(CHECK_PLACED_VARS) CHECK_SRAM_MODEL=$(CHECK_BAD)/fakeram7_256x34_stuck.v,bank 3 status)
	$(call expect_failure,check-bist-fault,$(CHECK_PLACED_VARS) CHECK_BIST_ADDRESS=181 CHECK_BIST_EXPECT_ADDRESS=180,reports first failing address 181)
	sed '0,/axil_bvalid <= 1.b0;/{/axil_bvalid <= 1.b0;/d}' rtl/finkel_axil_slave.sv > $(CHECK_BAD)/finkel_axil_slave.sv
	! cmp -s rtl/finkel_axil_slave.sv $(CHECK_BAD)/finkel_axil_slave.sv
	$(call expect_failure,check-control-x-rtl,CHECK_RTL="$(filter-out rtl/finkel_axil_slave.sv,$(CHECK_RTL)) \
	  $(CHECK_BAD)/finkel_axil_slave.sv",control_x failed)
	$(call expect_failure,handoff-check,HANDOFF_READBACK=$(CHECK_BAD)/handoff HANDOFF_READBACK_MODEL_ss=$(HANDOFF_DIR)/finkel_top_ff.lib,exceeds 10 ps)
	$(call expect_failure,handoff-check-test,HANDOFF_TEST_SDC_DIR=$(HANDOFF_WORK)/twin HANDOFF_READBACK=$(CHECK_BAD)/handoff-twin,exceeds 10 ps)
	@$(CHECK_MAKE) cell-counts-bad COUNTS_DIR=$(CHECK_BAD)/counts
	@$(CHECK_MAKE) checks-bad-spares CHECK_BUILD=$(CHECK_BUILD)
	$(call expect_failure,power-breakdown,POWER_RUNS=tests/cases/power_breakdown/finkel_tile,unparsed line)
	$(call expect_failure,check-control-x,CHECK_TOP_NETLIST=$(CHECK_BAD)/missing.v,netlist $(CHECK_BAD)/missing.v is missing)

# SPARE CELLS
# The checks that count registers or cells must tell the spares apart. Each bad input is a copy of a layout of
# the build with one spare edited, or a small case of tests/cases/spares.
SPARE_BAD = $(CHECK_BAD)/spares
SPARE_EDIT = $(PYTHON) tests/cases/spares/edit_layout.py
SPARE_TILE_DEF ?= $(BUILD_ROOT)/tile/place/finkel_tile.def
SPARE_TOP_DEF ?= $(BUILD_ROOT)/top/place/finkel_top.def
SPARE_TOP_CHAINS ?= $(BUILD_ROOT)/top/place/scan_chains.txt
SPARE_TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --settings $(TILE_FLOW)/settings.tcl \
  --scan $(TILE_BUILD)/scan/scan_chains.txt --def
SPARE_TOP_CHECK = $(PYTHON) scripts/check_floorplan_top.py
SPARE_CHAINS = $(PYTHON) scripts/scan_chains.py --tile $(CHECK_TILE_CHAINS) --out $(SPARE_BAD)/chains.f

# expect_refusal: name, command, text that the failing run must print
define expect_refusal
	@if $(2) > $(SPARE_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; \
	elif grep -q '$(3)' $(SPARE_BAD)/$(1).log; then \
	  echo "$(1): fails as it should: $$(grep -m 1 '$(3)' $(SPARE_BAD)/$(1).log)"; \
	else \
	  tail -n 5 $(SPARE_BAD)/$(1).log; echo "$(1): failed for another reason"; exit 1; \
	fi
endef

.PHONY: checks-bad-spares
checks-bad-spares:
	@mkdir -p $(SPARE_BAD)
	$(SPARE_EDIT) $(SPARE_TILE_DEF) $(SPARE_BAD)/tile_si_open.def --open spare_c0_flop_0 SI
	$(call expect_refusal,tile-check-si-open,$(SPARE_TILE_CHECK) $(SPARE_BAD)/tile_si_open.def,spare_c0_flop_0 SI is open)
	$(SPARE_EDIT) $(SPARE_TILE_DEF) $(SPARE_BAD)/tile_clocked.def --move spare_c3_flop_2 CLK clk
	$(call expect_refusal,tile-check-clocked,$(SPARE_TILE_CHECK) $(SPARE_BAD)/tile_clocked.def,spare_c3_flop_2 CLK is on clk)
	$(SPARE_EDIT) $(SPARE_TILE_DEF) $(SPARE_BAD)/tile_renamed.def --rename spare_c5_flop_4 u_spare_flop
	$(call expect_refusal,tile-check-renamed,$(SPARE_TILE_CHECK) $(SPARE_BAD)/tile_renamed.def,every register on a chain: 3278 of 3279)
	$(SPARE_EDIT) $(SPARE_TOP_DEF) $(SPARE_BAD)/top_si_open.def --open spare_c7_flop_1 SI
	$(call expect_refusal,top-check-si-open,$(SPARE_TOP_CHECK) $(SPARE_BAD)/top_si_open.def $(TOP_SRAM_LEF) $(TOP_TILE_LEF) --scan $(SPARE_TOP_CHAINS),spare_c7_flop_1 SI is open)
	$(SPARE_EDIT) $(SPARE_TOP_CHAINS) $(SPARE_BAD)/top_chains.txt --chain 16 spare_c0_flop_0
	$(call expect_refusal,top-check-chained,$(SPARE_TOP_CHECK) $(SPARE_TOP_DEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF) --scan $(SPARE_BAD)/top_chains.txt,spare flops on a chain: spare_c0_flop_0)
	$(SPARE_EDIT) $(SPARE_TOP_DEF) $(SPARE_BAD)/top_renamed.def --rename spare_c2_flop_3 u_spare_flop
	$(call expect_refusal,top-check-renamed,$(SPARE_TOP_CHECK) $(SPARE_BAD)/top_renamed.def $(TOP_SRAM_LEF) $(TOP_TILE_LEF) --scan $(SPARE_TOP_CHAINS),1 scan flops on no chain: u_spare_flop)
	$(call expect_refusal,cell-counts-spare-master,$(PYTHON) scripts/cell_counts.py --def tests/cases/spares/cell_counts.def,spare_c0_nand2_0 is named as a spare nand2)
	$(PYTHON) tests/cases/spares/make_utilization.py $(SPARE_BAD)/utilization.def
	cmp $(SPARE_BAD)/utilization.def tests/cases/spares/utilization.def
	$(call expect_refusal,check-utilization-spares,$(CHECK_MAKE) check-utilization CHECK_TILE_DEF=tests/cases/spares/utilization.def,utilization 61.6% is outside)
	$(call expect_refusal,check-slvt-spares,$(CHECK_MAKE) check-slvt CHECK_TILE_NETLIST=tests/cases/spares/slvt.v,2 (40.0%).*spares apart 5)
	$(SPARE_EDIT) $(CHECK_TILE_NETLIST) $(SPARE_BAD)/tile_renamed.v --rename spare_c5_flop_4 u_spare_flop
	$(call expect_refusal,scan-chains-renamed,$(SPARE_CHAINS) --tile-netlist $(SPARE_BAD)/tile_renamed.v,3279 scan flops besides the 29 spares)
	sed '/SDFHx1_ASAP7_75t_R spare_c0_flop_0 (/,/;/ s/\.SI([^)]*)/.SI(scan_en)/' $(CHECK_TILE_NETLIST) > $(SPARE_BAD)/tile_untied.v
	! cmp -s $(CHECK_TILE_NETLIST) $(SPARE_BAD)/tile_untied.v
	$(call expect_refusal,scan-chains-untied,$(SPARE_CHAINS) --tile-netlist $(SPARE_BAD)/tile_untied.v,spare_c0_flop_0 SI on scan_en)
	$(call expect_refusal,scan-chains-chained,$(SPARE_CHAINS) --top $(SPARE_BAD)/top_chains.txt,spare flop spare_c0_flop_0 is on chain 16)
	$(call expect_refusal,power-breakdown-spares,$(PYTHON) scripts/power_breakdown.py tests/cases/spares/power/finkel_tile,spare_c0_inv4_0 is named as a spare inv4)
	sed '/SDFHx1_ASAP7_75t_R spare_c3_flop_2 (/,/;/ s/\.CLK([^)]*)/.CLK(clk)/' $(CHECK_TILE_NETLIST) > $(SPARE_BAD)/tile_clocked.v
	! cmp -s $(CHECK_TILE_NETLIST) $(SPARE_BAD)/tile_clocked.v
	$(call expect_refusal,check-registers-spares,$(CHECK_MAKE) check-registers-func.slow CHECK_BUILD=$(SPARE_BAD) \
	  CHECK_TILE_NETLIST=$(SPARE_BAD)/tile_clocked.v,8 spare flops are clocked)

# POWER BREAKDOWN
# Power of each sign-off run by group: registers, clock network, logic, added buffers, spares, SRAMs and tiles.
POWER_RUNS ?= $(foreach run,$(IR_MAP_RUNS),$(IR_MAP_SIGNOFF)/$(run))

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUNS)

# IR MAPS
# One picture for each level and workload from its sign-off run's voltage files: the VDD drop above and the
# VSS rise below, on one colour scale from no drop (dark blue) to the worse rail's worst drop (red), which
# runs along the bottom. Pixels are one placement row high at the tile and two at the top.
IR_MAP_RUNS := $(SIGNOFF_TILE) $(SIGNOFF_TILE)-scan_shift $(SIGNOFF_TOP) $(SIGNOFF_TOP)-scan_shift
IR_MAPS := $(foreach run,$(IR_MAP_RUNS),$(IMAGE_DIR)/ir_$(run).png)
IR_MAP_SIGNOFF ?= build/signoff
IR_MAP_GEOMETRY_$(SIGNOFF_TILE) := $(IR_MAP_GEOMETRY_TILE)
IR_MAP_GEOMETRY_$(SIGNOFF_TOP) := $(IR_MAP_GEOMETRY_TOP)

.PHONY: ir-maps
ir-maps: $(IR_MAPS)

$(IMAGE_DIR)/ir_%.png: $(IR_MAP_SIGNOFF)/%/ir/VDD.voltage.csv $(IR_MAP_SIGNOFF)/%/ir/VSS.voltage.csv scripts/ir_map.py
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) scripts/ir_map.py --vdd $(word 1,$^) --vss $(word 2,$^) --nominal 0.7 \
	  $(IR_MAP_GEOMETRY_$(firstword $(subst -, ,$*))) --out $(CHECK_BUILD)/ir_$*.ppm > $(CHECK_BUILD)/ir_$*.txt
	convert $(CHECK_BUILD)/ir_$*.ppm -background white -gravity north -splice 0x18 -font DejaVu-Sans -pointsize 11 \
	  -annotate +0+2 "$*: $$(tail -n 1 $(CHECK_BUILD)/ir_$*.txt)" PNG8:$@
	$(PYTHON) flow/common/png_note.py $@ "Generated by make $(TARGET_PREFIX)ir-maps (scripts/ir_map.py) from the sign-off run $(IR_MAP_SIGNOFF)/$*."

# REGISTER COUNTS
# Register clock pins that a clock reaches at their active edge, by mode, level, clock gate and clock.
# CHECK_REGISTERS_LIB can name the kit's own folder, to count what a session without the copies times.
CHECK_REGISTERS_LIB ?= $(CHECK_LIB)

check-registers-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(CHECK_BUILD)/registers
	@CHECK_SEQ_LIB_DIR=$(CHECK_REGISTERS_LIB) CORNER=$(subst .,,$(suffix $*)) MODE=$(basename $*) \
	  SDC=$(CHECK_SDC_DIR)/finkel_top.$(basename $*).sdc REPORT_DIR=$(CHECK_BUILD)/registers/$* \
	  $(CHECK_TIMER) scripts/clocked_registers.tcl > $(CHECK_BUILD)/registers/$*.log 2>&1 \
	  || { grep -h '^Error' $(CHECK_BUILD)/registers/$*.log; echo "register count $* failed"; exit 1; }
	@grep -h '^REGISTERS' $(CHECK_BUILD)/registers/$*.log
