# CROSSTALK BOUND
# The final layouts are extracted again with every coupling kept between its two nets, and each level and
# the flat design are timed with the couplings counted once (nominal) and at the bound (twice on late
# arrivals, never on early ones). The inputs default to a build root's final views, so that the same
# targets run on another build with BUILD_ROOT=build/ctx8 or on any files named one by one.
BUILD_ROOT ?= build
XTALK_BUILD ?= $(BUILD_ROOT)/crosstalk

XTALK_TILE_DB ?= $(BUILD_ROOT)/tile/final/finkel_tile.odb
XTALK_TILE_DEF ?= $(BUILD_ROOT)/tile/final/finkel_tile.def
XTALK_TILE_NETLIST ?= $(BUILD_ROOT)/tile/final/finkel_tile.v
XTALK_TILE_LEF ?= $(BUILD_ROOT)/tile/views/finkel_tile.lef
XTALK_TILE_LIB_slow ?= $(BUILD_ROOT)/tile/views/finkel_tile_ss.lib
XTALK_TILE_LIB_fast ?= $(BUILD_ROOT)/tile/views/finkel_tile_ff.lib
XTALK_TOP_DB ?= $(BUILD_ROOT)/top/final/finkel_top.odb
XTALK_TOP_DEF ?= $(BUILD_ROOT)/top/final/finkel_top.def
XTALK_TOP_NETLIST ?= $(BUILD_ROOT)/top/final/finkel_top.v
XTALK_TILE_SPEF ?= $(XTALK_BUILD)/tile/finkel_tile.spef
XTALK_TOP_SPEF ?= $(XTALK_BUILD)/top/finkel_top.spef
XTALK_FLAT_SPEF ?= $(XTALK_BUILD)/bound/finkel_flat.spef
XTALK_FLAT_SPEF_LATE ?= $(XTALK_BUILD)/bound/finkel_flat.late.spef
XTALK_FLAT_SPEF_EARLY ?= $(XTALK_BUILD)/bound/finkel_flat.early.spef
XTALK_TILE_INSTANCES ?= u_tile_[0-9]+
XTALK_RULES ?= $(CHECK_PLATFORM)/rcx_patterns.rules
XTALK_COUPLING_THRESHOLD ?= 0
XTALK_SDC_DIR ?= constraints

XTALK_LATE_FACTOR ?= 2
XTALK_EARLY_FACTOR ?= 0
# The SDCs drive every input port with this cell, and the noise screen takes it for the ports' driver.
XTALK_PORT_DRIVER ?= BUFx4_ASAP7_75t_R

XTALK_TIMER ?= openroad -exit -no_splash -threads 4
# Timing windows: the layout tool's coupling model at XTALK_WINDOW_COUPLING, its sessions and probes named by
# XTALK_WINDOW_SESSION and XTALK_WINDOW_PROBE (tools/tools.mk). Each session and the bound's write every
# endpoint's slack down to XTALK_ENDPOINT_LIMIT ps for the comparison endpoint by endpoint.
XTALK_WINDOWS ?= $(XTALK_BUILD)/windows
XTALK_WINDOW_COUPLING ?= 2
XTALK_ENDPOINT_LIMIT ?= 100
XTALK_WINDOW_TABLE = $(PYTHON) scripts/crosstalk_windows.py
XTALK_LEVELS := tile top flat
XTALK_MODES := func shift capture
XTALK_RUNS := $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(level).$(mode).slow $(level).$(mode).fast))
XTALK_WINDOW_LEVEL_RUNS := $(filter-out flat.%,$(XTALK_RUNS))
XTALK_WINDOW_FLAT_RUNS := $(filter flat.%,$(XTALK_RUNS))
XTALK_SHARE = $(PYTHON) scripts/coupling_share.py
XTALK_NOISE_RUNS := tile.slow tile.fast top.slow top.fast
XTALK_CONSTANT_RUNS := $(foreach level,tile top,$(foreach mode,$(XTALK_MODES),$(level).$(mode)))

.PHONY: crosstalk crosstalk-inputs crosstalk-extract crosstalk-extract-tile crosstalk-extract-top crosstalk-scale \
  crosstalk-merge crosstalk-timing crosstalk-noise crosstalk-noise-sessions crosstalk-noise-margin \
  crosstalk-noise-screen crosstalk-share crosstalk-bad crosstalk-windows crosstalk-windows-levels \
  crosstalk-windows-flat crosstalk-windows-table crosstalk-windows-probes \
  crosstalk-windows-probes-table crosstalk-over-tiles crosstalk-verdict crosstalk-verdict-bad

crosstalk:
	@failed=""; for step in crosstalk-inputs crosstalk-extract crosstalk-scale crosstalk-merge crosstalk-timing \
	  crosstalk-windows crosstalk-windows-probes crosstalk-noise crosstalk-share crosstalk-over-tiles \
	  crosstalk-verdict; do \
	  echo "== $$step"; $(CHECK_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# INPUTS
crosstalk-inputs:
	@mkdir -p $(XTALK_BUILD)
	@for file in $(XTALK_TILE_DEF) $(XTALK_TILE_DB) $(XTALK_TILE_NETLIST) $(XTALK_TILE_LEF) $(XTALK_TILE_LIB_slow) \
	  $(XTALK_TILE_LIB_fast) $(XTALK_TOP_DEF) $(XTALK_TOP_DB) $(XTALK_TOP_NETLIST); do \
	  test -r $$file || { echo "crosstalk: cannot read $$file"; exit 1; }; \
	done
	@sha256sum $(XTALK_TILE_DEF) $(XTALK_TILE_DB) $(XTALK_TILE_NETLIST) $(XTALK_TOP_DEF) $(XTALK_TOP_DB) \
	  $(XTALK_TOP_NETLIST) | tee $(XTALK_BUILD)/inputs.sha256

# EXTRACTION
# The coupled SPEF must list couplings between nets, or the bound would equal the nominal timing.
crosstalk-extract: crosstalk-extract-tile crosstalk-extract-top

crosstalk-extract-tile crosstalk-extract-top: crosstalk-extract-%:
	@mkdir -p $(XTALK_BUILD)/$*
	@XTALK_DB=$(XTALK_$(call uppercase,$*)_DB) XTALK_SPEF=$(XTALK_BUILD)/$*/finkel_$*.spef XTALK_RULES=$(XTALK_RULES) \
	  XTALK_COUPLING_THRESHOLD=$(XTALK_COUPLING_THRESHOLD) \
	  $(PNR) tools/extract_couplings.tcl > $(XTALK_BUILD)/$*/extract.log 2>&1 \
	  || { grep -h 'Error\|cannot' $(XTALK_BUILD)/$*/extract.log; echo "crosstalk: extraction of $* failed"; exit 1; }
	@$(XTALK_SHARE) summary $(XTALK_BUILD)/$*/finkel_$*.spef | tee $(XTALK_BUILD)/$*/summary.txt

uppercase = $(subst tile,TILE,$(subst top,TOP,$(1)))

# BOUND COPIES
# Each coupled SPEF is copied once with its couplings times the late factor and once times the early one.
crosstalk-scale:
	@mkdir -p $(XTALK_BUILD)/bound
	@$(XTALK_SHARE) scale --factor $(XTALK_LATE_FACTOR) $(XTALK_TILE_SPEF) $(XTALK_BUILD)/bound/finkel_tile.late.spef
	@$(XTALK_SHARE) scale --factor $(XTALK_EARLY_FACTOR) $(XTALK_TILE_SPEF) $(XTALK_BUILD)/bound/finkel_tile.early.spef
	@$(XTALK_SHARE) scale --factor $(XTALK_LATE_FACTOR) $(XTALK_TOP_SPEF) $(XTALK_BUILD)/bound/finkel_top.late.spef
	@$(XTALK_SHARE) scale --factor $(XTALK_EARLY_FACTOR) $(XTALK_TOP_SPEF) $(XTALK_BUILD)/bound/finkel_top.early.spef

# FLAT SPEFS
# The top and the eight tiles in one file for each of the nominal, late and early parasitics, each with the
# list of nets that the flat sessions check their annotation on.
crosstalk-merge:
	@mkdir -p $(dir $(XTALK_FLAT_SPEF))
	@$(XTALK_SHARE) merge --top $(XTALK_TOP_SPEF) --tile $(XTALK_TILE_SPEF) --instances '$(XTALK_TILE_INSTANCES)' \
	  --probe $(basename $(XTALK_FLAT_SPEF)).probe $(XTALK_FLAT_SPEF)
	@$(XTALK_SHARE) merge --top $(XTALK_BUILD)/bound/finkel_top.late.spef --tile $(XTALK_BUILD)/bound/finkel_tile.late.spef \
	  --instances '$(XTALK_TILE_INSTANCES)' --probe $(basename $(XTALK_FLAT_SPEF_LATE)).probe $(XTALK_FLAT_SPEF_LATE)
	@$(XTALK_SHARE) merge --top $(XTALK_BUILD)/bound/finkel_top.early.spef --tile $(XTALK_BUILD)/bound/finkel_tile.early.spef \
	  --instances '$(XTALK_TILE_INSTANCES)' --probe $(basename $(XTALK_FLAT_SPEF_EARLY)).probe $(XTALK_FLAT_SPEF_EARLY)

# TIMING
# Two sessions at a time, each on four threads.
crosstalk-timing: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_BUILD)/timing
	@$(CHECK_MAKE) -j 2 --keep-going $(addprefix crosstalk-timing-,$(XTALK_RUNS)) > $(XTALK_BUILD)/timing.log 2>&1; \
	  status=$$?; grep -h '^RESULT\|^Error\|^crosstalk' $(XTALK_BUILD)/timing.log | sort -k 2,2 -k 3,3 -k 4,4r \
	  | tee $(XTALK_BUILD)/timing/results.txt; \
	  if [ $$status -ne 0 ]; then echo "crosstalk: timing failed"; exit 1; fi

crosstalk-timing-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_BUILD)/timing
	@level=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); corner=$(word 3,$(subst ., ,$*)); \
	  XTALK_LEVEL=$$level XTALK_MODE=$$mode XTALK_CORNER=$$corner XTALK_SDC_DIR=$(XTALK_SDC_DIR) \
	  XTALK_SEQ_LIB_DIR=$(CHECK_LIB) XTALK_REPORT_DIR=$(XTALK_BUILD)/timing \
	  XTALK_LATE_FACTOR=$(XTALK_LATE_FACTOR) XTALK_EARLY_FACTOR=$(XTALK_EARLY_FACTOR) \
	  XTALK_TILE_NETLIST=$(XTALK_TILE_NETLIST) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_TILE_LEF=$(XTALK_TILE_LEF) \
	  XTALK_TILE_SPEF_LATE=$(XTALK_BUILD)/bound/finkel_tile.late.spef XTALK_TILE_SPEF_EARLY=$(XTALK_BUILD)/bound/finkel_tile.early.spef \
	  XTALK_TOP_SPEF_LATE=$(XTALK_BUILD)/bound/finkel_top.late.spef XTALK_TOP_SPEF_EARLY=$(XTALK_BUILD)/bound/finkel_top.early.spef \
	  XTALK_TILE_LIB=$(XTALK_TILE_LIB_$(word 3,$(subst ., ,$*))) \
	  XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) XTALK_FLAT_SPEF=$(XTALK_FLAT_SPEF) \
	  XTALK_FLAT_SPEF_LATE=$(XTALK_FLAT_SPEF_LATE) XTALK_FLAT_SPEF_EARLY=$(XTALK_FLAT_SPEF_EARLY) \
	  $(XTALK_TIMER) scripts/crosstalk_bound.tcl > $(XTALK_BUILD)/timing/$*.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_BUILD)/timing/$*.log; echo "crosstalk: session $* failed"; exit 1; }
	@grep -h '^RESULT' $(XTALK_BUILD)/timing/$*.log

# CONTROL NET NOISE
# Peak noise on the clock, reset, scan_en and scan_mode nets with their holding drivers, against the DC
# noise margin of the pins that they drive, at SS and at FF. Each level's session at each corner lists the
# nets' drivers and slews and the control nets' receivers, and the kit's models give the receivers' margins.
# A net over its margin does not fail the screen, crosstalk-verdict does.
crosstalk-noise: crosstalk-noise-sessions crosstalk-noise-margin
	@$(CHECK_MAKE) crosstalk-noise-screen

XTALK_NOISE_DIR ?= $(XTALK_BUILD)/noise
XTALK_NOISE_LEVELS ?= tile=$(XTALK_TILE_SPEF) top=$(XTALK_TOP_SPEF)
crosstalk-noise-screen:
	@mkdir -p $(XTALK_BUILD)/noise
	@rm -f $(XTALK_BUILD)/noise/control_noise.txt
	@$(PYTHON) scripts/control_noise.py $(addprefix --spef ,$(XTALK_NOISE_LEVELS)) --sessions $(XTALK_NOISE_DIR) \
	  --pins $(XTALK_NOISE_DIR)/receiver_margins.txt --inverters $(XTALK_NOISE_DIR)/inverter_margins.txt \
	  --tile-instances '$(XTALK_TILE_INSTANCES)' --out $(XTALK_BUILD)/noise/control_noise.txt

crosstalk-noise-sessions: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_BUILD)/noise
	@$(CHECK_MAKE) -j 2 --keep-going $(addprefix crosstalk-noise-session-,$(XTALK_NOISE_RUNS)) \
	  $(addprefix crosstalk-noise-constant-,$(XTALK_CONSTANT_RUNS)) \
	  > $(XTALK_BUILD)/noise/sessions.log 2>&1 || { grep -h '^Error\|^crosstalk' $(XTALK_BUILD)/noise/sessions.log; \
	  echo "crosstalk: noise sessions failed"; exit 1; }

crosstalk-noise-session-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_BUILD)/noise
	@XTALK_LEVEL=$(word 1,$(subst ., ,$*)) XTALK_CORNER=$(word 2,$(subst ., ,$*)) XTALK_SDC_DIR=$(XTALK_SDC_DIR) \
	  XTALK_SEQ_LIB_DIR=$(CHECK_LIB) XTALK_REPORT_DIR=$(XTALK_BUILD)/noise XTALK_PORT_DRIVER=$(XTALK_PORT_DRIVER) \
	  XTALK_TILE_NETLIST=$(XTALK_TILE_NETLIST) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_TILE_LEF=$(XTALK_TILE_LEF) \
	  XTALK_TILE_LIB=$(XTALK_TILE_LIB_$(word 2,$(subst ., ,$*))) \
	  XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) \
	  $(XTALK_TIMER) scripts/control_noise.tcl > $(XTALK_BUILD)/noise/$*.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_BUILD)/noise/$*.log; echo "crosstalk: noise session $* failed"; exit 1; }
	@grep -h '^drivers\|^control nets\|^constant nets' $(XTALK_BUILD)/noise/$*.log | sed 's/^/$*: /'

# The nets that each sign-off mode holds constant, on the slow views.
crosstalk-noise-constant-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_BUILD)/noise
	@XTALK_LEVEL=$(word 1,$(subst ., ,$*)) XTALK_MODE=$(word 2,$(subst ., ,$*)) XTALK_CORNER=slow \
	  XTALK_SDC_DIR=$(XTALK_SDC_DIR) XTALK_SEQ_LIB_DIR=$(CHECK_LIB) XTALK_REPORT_DIR=$(XTALK_BUILD)/noise \
	  XTALK_PORT_DRIVER=$(XTALK_PORT_DRIVER) XTALK_TILE_NETLIST=$(XTALK_TILE_NETLIST) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) \
	  XTALK_TILE_LEF=$(XTALK_TILE_LEF) XTALK_TILE_LIB=$(XTALK_TILE_LIB_slow) \
	  XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) \
	  $(XTALK_TIMER) scripts/control_noise.tcl > $(XTALK_BUILD)/noise/$*.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_BUILD)/noise/$*.log; echo "crosstalk: constant net session $* failed"; exit 1; }
	@grep -h '^constant nets' $(XTALK_BUILD)/noise/$*.log | sed 's/^/$*: /'

# TIMING WINDOWS
# Each level is timed in the layout tool on its routed database and the coupled SPEF: nominal, with the coupling
# model at 1 and its other factors neutral (which must give the nominal figures), and at XTALK_WINDOW_COUPLING.
# The level sessions write both aimed timings as SDF. The flat sessions add what the coupling model changed on
# each arc (windows less neutral, as SDF INCREMENT) to the flat session's own delays, with the wires across the
# tiles' boundaries joined (scripts/flat_sdf.py); the neutral files add nothing and must give the nominal figures. The table sets each run next to the
# bound's and fails where the neutral session of a level differs from its nominal one.
crosstalk-windows:
	@$(CHECK_MAKE) crosstalk-windows-levels && $(CHECK_MAKE) crosstalk-windows-flat; status=$$?; \
	  $(CHECK_MAKE) crosstalk-windows-table || status=1; \
	  if [ $$status -ne 0 ]; then echo "crosstalk: timing windows failed"; exit 1; fi

crosstalk-windows-levels crosstalk-windows-flat: crosstalk-windows-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_WINDOWS)
	@$(CHECK_MAKE) -j 2 --keep-going $(addprefix crosstalk-windows-,$(XTALK_WINDOW_$(if $(filter levels,$*),LEVEL,FLAT)_RUNS)) \
	  > $(XTALK_WINDOWS)/$*.log 2>&1; status=$$?; grep -h '^WINDOWS\|^Error\|^crosstalk\|^flat sdf' $(XTALK_WINDOWS)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "crosstalk: window sessions ($*) failed"; exit 1; fi

crosstalk-windows-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_WINDOWS)/sdf
	@level=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); corner=$(word 3,$(subst ., ,$*)); \
	  if [ $$level = flat ]; then for aim in neutral windows; do \
	    $(PYTHON) scripts/flat_sdf.py --tile $(XTALK_WINDOWS)/sdf/tile.$$mode.$$corner.$$aim.sdf.gz \
	      --top $(XTALK_WINDOWS)/sdf/top.$$mode.$$corner.$$aim.sdf.gz \
	      --tile-base $(XTALK_WINDOWS)/sdf/tile.$$mode.$$corner.neutral.sdf.gz \
	      --top-base $(XTALK_WINDOWS)/sdf/top.$$mode.$$corner.neutral.sdf.gz \
	      --tile-out $(XTALK_WINDOWS)/sdf/tile.$$mode.$$corner.$$aim.flat.sdf.gz \
	      --top-out $(XTALK_WINDOWS)/sdf/top.$$mode.$$corner.$$aim.flat.sdf.gz \
	      || { echo "crosstalk: window session $* failed"; exit 1; }; done; fi; \
	  XTALK_LEVEL=$$level XTALK_MODE=$$mode XTALK_CORNER=$$corner XTALK_SDC_DIR=$(XTALK_SDC_DIR) \
	  XTALK_SEQ_LIB_DIR=$(CHECK_LIB) XTALK_REPORT_DIR=$(XTALK_WINDOWS) XTALK_SDF_DIR=$(XTALK_WINDOWS)/sdf \
	  XTALK_WINDOW_COUPLING=$(XTALK_WINDOW_COUPLING) XTALK_ENDPOINT_LIMIT=$(XTALK_ENDPOINT_LIMIT) \
	  XTALK_TILE_DB=$(XTALK_TILE_DB) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_TILE_NETLIST=$(XTALK_TILE_NETLIST) \
	  XTALK_TILE_LIB=$(XTALK_TILE_LIB_$(word 3,$(subst ., ,$*))) XTALK_TOP_DB=$(XTALK_TOP_DB) \
	  XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) XTALK_FLAT_SPEF=$(XTALK_FLAT_SPEF) \
	  $(XTALK_WINDOW_SESSION) > $(XTALK_WINDOWS)/$*.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_WINDOWS)/$*.log; echo "crosstalk: window session $* failed"; exit 1; }
	@grep -h '^WINDOWS' $(XTALK_WINDOWS)/$*.log

# Nominal, timing windows and the bound side by side, by level, mode and check, from the sessions' logs
crosstalk-windows-table:
	@rm -f $(XTALK_WINDOWS)/results.txt $(XTALK_WINDOWS)/results.rst
	@$(XTALK_WINDOW_TABLE) table --windows $(XTALK_WINDOWS) --bound $(XTALK_BUILD)/timing \
	  --design $(DESIGN) --out $(XTALK_WINDOWS)/results.txt --rst $(XTALK_WINDOWS)/results.rst

# PROBES OF THE COUPLING MODEL
# The tile in func at SS. What the model adds to a victim's driver and wire is read from the SDF of both aims,
# in the SDC's state, with a victim's aggressors silenced, with scan_en switching over the cycle and with
# scan_en's window swept over it. The claims probed are those of the model's own description: (a1) a quiet
# aggressor adds no late push until it switches, (b) a switching one adds some, (d1) a victim gets no more
# late push with its aggressors silenced, (d2) the late push falls as an aggressor's window moves away and (d3)
# the early push reads no window. (a2) and (c) are reported and do not fail the target: (a2) expects no push at
# all from a quiet largest aggressor, and (c) compares every endpoint with the bound, for setup and for hold.
XTALK_PROBE_REVERSE ?=
crosstalk-windows-probes: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_WINDOWS)/probes
	@XTALK_LEVEL=tile XTALK_MODE=func XTALK_CORNER=slow XTALK_SDC_DIR=$(XTALK_SDC_DIR) XTALK_SEQ_LIB_DIR=$(CHECK_LIB) \
	  XTALK_REPORT_DIR=$(XTALK_WINDOWS)/probes XTALK_SDF_DIR=$(XTALK_WINDOWS)/probes XTALK_WINDOW_COUPLING=$(XTALK_WINDOW_COUPLING) \
	  XTALK_ENDPOINT_LIMIT=$(XTALK_ENDPOINT_LIMIT) XTALK_TILE_DB=$(XTALK_TILE_DB) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) \
	  XTALK_PROBE_STEP=quiet XTALK_PROBE_DIR=$(XTALK_WINDOWS)/probes \
	  $(XTALK_WINDOW_PROBE) > $(XTALK_WINDOWS)/probes/quiet.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_WINDOWS)/probes/quiet.log; echo "crosstalk: probe session failed"; exit 1; }
	@$(XTALK_WINDOW_TABLE) victims --spef $(XTALK_TILE_SPEF) --quiet $(XTALK_WINDOWS)/probes/quiet_nets.txt \
	  --timed $(XTALK_WINDOWS)/probes/timed_nets.txt --out $(XTALK_WINDOWS)/probes/victims.txt
	@XTALK_LEVEL=tile XTALK_MODE=func XTALK_CORNER=slow XTALK_SDC_DIR=$(XTALK_SDC_DIR) XTALK_SEQ_LIB_DIR=$(CHECK_LIB) \
	  XTALK_REPORT_DIR=$(XTALK_WINDOWS)/probes XTALK_SDF_DIR=$(XTALK_WINDOWS)/probes XTALK_WINDOW_COUPLING=$(XTALK_WINDOW_COUPLING) \
	  XTALK_ENDPOINT_LIMIT=$(XTALK_ENDPOINT_LIMIT) XTALK_TILE_DB=$(XTALK_TILE_DB) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) \
	  XTALK_PROBE_STEP=measure XTALK_PROBE_DIR=$(XTALK_WINDOWS)/probes \
	  $(XTALK_WINDOW_PROBE) > $(XTALK_WINDOWS)/probes/measure.log 2>&1 \
	  || { grep -h '^Error' $(XTALK_WINDOWS)/probes/measure.log; echo "crosstalk: probe session failed"; exit 1; }
	@$(CHECK_MAKE) crosstalk-windows-probes-table

crosstalk-windows-probes-table:
	@$(XTALK_WINDOW_TABLE) probes --victims $(XTALK_WINDOWS)/probes/victims.txt \
	  --case-windows $(XTALK_WINDOWS)/sdf/tile.func.slow.windows.sdf.gz --case-neutral $(XTALK_WINDOWS)/sdf/tile.func.slow.neutral.sdf.gz \
	  --free-windows $(XTALK_WINDOWS)/probes/tile.func.slow.windows.scan_en_switching.sdf.gz \
	  --free-neutral $(XTALK_WINDOWS)/probes/tile.func.slow.neutral.scan_en_switching.sdf.gz --windows $(XTALK_WINDOWS) \
	  --bound $(XTALK_BUILD)/timing --reverse '$(XTALK_PROBE_REVERSE)' --out $(XTALK_PROBE_OUT)

XTALK_PROBE_OUT ?= $(XTALK_WINDOWS)/probes.txt
comma := ,

# DC transfer of the kit's inverter in each threshold voltage at SS, TT and FF, and of the first stages of
# every cell pin that a control net drives at SS and FF.
crosstalk-noise-margin:
	@mkdir -p $(XTALK_BUILD)/noise
	@$(PYTHON) scripts/noise_margin.py --out $(XTALK_BUILD)/noise/inverter_margins.txt \
	  --receivers $(foreach run,$(XTALK_NOISE_RUNS),$(XTALK_BUILD)/noise/$(subst .,_,$(run))_control.txt) \
	  --pins-out $(XTALK_BUILD)/noise/receiver_margins.txt

# BETWEEN THE LEVELS
# Neither extraction sees the top's wires over or beside a tile. The top's signal wire inside each tile outline
# and within each of XTALK_OVER_MARGIN um outside it on the tile's routing layers, layer by layer, from the routed top.
XTALK_OVER_MARGIN ?= 0.1,0.25,1.0
crosstalk-over-tiles:
	@mkdir -p $(XTALK_BUILD)
	@$(PYTHON) scripts/top_over_tiles.py --def $(XTALK_TOP_DEF) --tech-lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --lef $(XTALK_TILE_LEF) --instances '$(XTALK_TILE_INSTANCES)' --margin $(XTALK_OVER_MARGIN) --design $(DESIGN) \
	  --tile-def $(XTALK_TILE_DEF) --rules $(XTALK_RULES) --out $(XTALK_BUILD)/over_tiles.txt

# COUPLING SHARES
# The nets of the paths that fail under the bound (or of the worst paths where none fails) with their
# largest aggressors.
crosstalk-share:
	@$(XTALK_SHARE) paths --top-spef $(XTALK_TOP_SPEF) --tile-spef $(XTALK_TILE_SPEF) --instances '$(XTALK_TILE_INSTANCES)' \
	  --nets $(XTALK_SHARE_NETS) --out $(XTALK_BUILD)/path_nets.txt

XTALK_SHARE_NETS ?= $(XTALK_BUILD)/timing

# VERDICT
# Every slack with timing windows and the port credit, at every level, mode and check, must be zero or more, and
# every control net under its margin. A miss passes only where signoff/pending lists it under its own key
# (crosstalk_windows_LEVEL, crosstalk_noise_LEVEL, with _ctx8 at the end for the derivative), and is printed as
# open. A table that is missing or cannot be read, or a run that is not in it, fails whatever the list holds.
XTALK_PENDING ?= signoff/pending
XTALK_VERDICT_DESIGN ?= $(DESIGN)
XTALK_VERDICT_RESULTS ?= $(XTALK_WINDOWS)/results.txt
XTALK_VERDICT_NOISE ?= $(XTALK_BUILD)/noise/control_noise.txt
crosstalk-verdict:
	@$(XTALK_WINDOW_TABLE) verdict --results $(XTALK_VERDICT_RESULTS) --noise $(XTALK_VERDICT_NOISE) \
	  --pending $(XTALK_PENDING) --design $(XTALK_VERDICT_DESIGN)

# BAD INPUTS
# A SPEF without couplings, a missing layout, an early flat SPEF without u_tile_7 and a control net's SPEF
# with a line that the noise screen cannot read must each stop the run with their own message, the timing
# windows' session must stop on a missing layout and on a SPEF without couplings, the measure of the top's
# wire beside the tiles on a top without tile instances, and the coupling shares on a path net that neither SPEF
# holds. Each claim probed of the coupling model must fail once its expectation is turned round. The early flat
# case, the shares and the probes need this build's outputs of crosstalk-scale and of the probe sessions.
crosstalk-bad: $(CHECK_SEQ_LIBS)
	@$(CHECK_MAKE) crosstalk-verdict-bad
	$(call expect_failure,crosstalk-noise-screen,XTALK_NOISE_DIR=tests/cases/crosstalk/noise \
	  XTALK_NOISE_LEVELS=tile=tests/cases/crosstalk/noise/bad_resistor.spef XTALK_BUILD=$(CHECK_BAD)/crosstalk,unparsed resistance line)
	$(call expect_failure,crosstalk-extract-tile,XTALK_TILE_DB=$(CHECK_BAD)/missing.odb XTALK_BUILD=$(CHECK_BAD)/crosstalk,cannot read)
	$(call expect_failure,crosstalk-scale,XTALK_TILE_SPEF=tests/cases/crosstalk/no_couplings.spef \
	  XTALK_BUILD=$(CHECK_BAD)/crosstalk,has no coupling capacitance)
	@mkdir -p $(CHECK_BAD)/crosstalk/bound
	@$(XTALK_SHARE) merge --top $(XTALK_BUILD)/bound/finkel_top.early.spef --tile $(XTALK_BUILD)/bound/finkel_tile.early.spef \
	  --instances 'u_tile_[0-6]' --probe $(CHECK_BAD)/crosstalk/bound/seven_tiles.early.probe \
	  $(CHECK_BAD)/crosstalk/bound/seven_tiles.early.spef > /dev/null
	$(call expect_failure,crosstalk-timing-flat.func.fast,XTALK_BUILD=$(CHECK_BAD)/crosstalk XTALK_FLAT_SPEF=$(XTALK_FLAT_SPEF) \
	  XTALK_FLAT_SPEF_LATE=$(XTALK_FLAT_SPEF_LATE) XTALK_FLAT_SPEF_EARLY=$(CHECK_BAD)/crosstalk/bound/seven_tiles.early.spef,not annotated)
	$(call expect_failure,crosstalk-windows-tile.func.slow,XTALK_BUILD=$(CHECK_BAD)/crosstalk \
	  XTALK_TILE_DB=$(CHECK_BAD)/missing.odb,coupling windows: XTALK_TILE_DB: cannot read)
	$(call expect_failure,crosstalk-windows-tile.func.slow,XTALK_BUILD=$(CHECK_BAD)/crosstalk \
	  XTALK_TILE_SPEF=tests/cases/crosstalk/no_couplings.spef,has no coupling capacitance between nets)
	$(call expect_failure,crosstalk-over-tiles,XTALK_BUILD=$(CHECK_BAD)/crosstalk XTALK_TILE_INSTANCES='u_core_[0-9]+',no instance matches)
	$(call expect_failure,crosstalk-share,XTALK_BUILD=$(CHECK_BAD)/crosstalk XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) \
	  XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) XTALK_SHARE_NETS=tests/cases/crosstalk/share,is in no SPEF)
	@mkdir -p $(CHECK_BAD)/crosstalk
	$(call expect_failure,crosstalk-windows-probes-table,XTALK_PROBE_REVERSE=a1$(comma)b$(comma)d1$(comma)d2$(comma)d3 \
	  XTALK_PROBE_OUT=$(CHECK_BAD)/crosstalk/probes.txt,probes: a1$(comma) b$(comma) d1$(comma) d2$(comma) d3 failed)

# The verdict on hand-written tables of the base: a negative windows figure at the top must fail while the
# pending list lacks its row and pass as open with it, and a run missing from the table fails with every row.
XTALK_VERDICT_CASE := XTALK_VERDICT_RESULTS=tests/cases/crosstalk/verdict/results.txt \
  XTALK_VERDICT_NOISE=tests/cases/crosstalk/verdict/control_noise.txt XTALK_VERDICT_DESIGN=base
crosstalk-verdict-bad:
	@mkdir -p $(CHECK_BAD)/crosstalk
	@grep -v '^crosstalk_windows_top ' tests/cases/crosstalk/verdict/pending > $(CHECK_BAD)/crosstalk/pending
	$(call expect_failure,crosstalk-verdict,$(XTALK_VERDICT_CASE) XTALK_PENDING=$(CHECK_BAD)/crosstalk/pending,FAIL crosstalk_windows_top: func setup -12.5 ps (3))
	@if $(CHECK_MAKE) crosstalk-verdict $(XTALK_VERDICT_CASE) XTALK_PENDING=tests/cases/crosstalk/verdict/pending \
	  > $(CHECK_BAD)/crosstalk/verdict_open.log 2>&1 \
	  && grep -q '^open crosstalk_windows_top: func setup -12.5 ps' $(CHECK_BAD)/crosstalk/verdict_open.log; then \
	  echo "crosstalk-verdict: passes with the row: $$(grep -m 1 '^open crosstalk_windows_top' $(CHECK_BAD)/crosstalk/verdict_open.log)"; \
	else \
	  tail -n 5 $(CHECK_BAD)/crosstalk/verdict_open.log; echo "crosstalk-verdict: did not pass as open with the row"; exit 1; \
	fi
	@awk -F'\t' '!($$2 == "flat" && $$3 == "shift" && $$4 == "hold")' tests/cases/crosstalk/verdict/results.txt \
	  > $(CHECK_BAD)/crosstalk/results_short.txt
	$(call expect_failure,crosstalk-verdict,$(XTALK_VERDICT_CASE) XTALK_VERDICT_RESULTS=$(CHECK_BAD)/crosstalk/results_short.txt \
	  XTALK_PENDING=tests/cases/crosstalk/verdict/pending,FAIL crosstalk_windows_flat: shift hold (FF) not run)

# PATH TRACE
# The worst endpoints of one level, mode and corner under the timing windows, stage by stage: routed length by
# layer, nominal delay, push under the windows and the largest aggressors with their arrival windows. A first
# session lists the paths, and a second gives the windows of their nets' aggressors. XTALK_TRACE_FROM limits
# the startpoints (a pin pattern).
XTALK_TRACE_COUNT ?= 20
XTALK_TRACE_FROM ?=
XTALK_TRACE_DIR ?= $(XTALK_WINDOWS)/trace
XTALK_TRACE_TABLE = $(PYTHON) scripts/path_trace.py
crosstalk-trace-%: $(CHECK_SEQ_LIBS)
	@mkdir -p $(XTALK_TRACE_DIR)
	@level=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); corner=$(word 3,$(subst ., ,$*)); \
	  spef=$$( [ $$level = tile ] && echo $(XTALK_TILE_SPEF) || echo $(XTALK_TOP_SPEF) ); \
	  def=$$( [ $$level = tile ] && echo $(XTALK_TILE_DEF) || echo $(XTALK_TOP_DEF) ); \
	  for pass in paths windows; do \
	    XTALK_LEVEL=$$level XTALK_MODE=$$mode XTALK_CORNER=$$corner XTALK_SDC_DIR=$(XTALK_SDC_DIR) \
	    XTALK_SEQ_LIB_DIR=$(CHECK_LIB) XTALK_REPORT_DIR=$(XTALK_TRACE_DIR) XTALK_SDF_DIR=$(XTALK_TRACE_DIR) \
	    XTALK_WINDOW_COUPLING=$(XTALK_WINDOW_COUPLING) XTALK_ENDPOINT_LIMIT=$(XTALK_ENDPOINT_LIMIT) \
	    XTALK_TILE_DB=$(XTALK_TILE_DB) XTALK_TILE_SPEF=$(XTALK_TILE_SPEF) \
	    XTALK_TILE_LIB=$(XTALK_TILE_LIB_$(word 3,$(subst ., ,$*))) XTALK_TOP_DB=$(XTALK_TOP_DB) XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) \
	    XTALK_TRACE_COUNT=$(XTALK_TRACE_COUNT) XTALK_TRACE_FROM='$(XTALK_TRACE_FROM)' \
	    XTALK_TRACE_OUT=$(XTALK_TRACE_DIR)/$*.$$pass.txt \
	    XTALK_TRACE_NETS=$$( [ $$pass = windows ] && echo $(XTALK_TRACE_DIR)/$*.aggressors.txt ) \
	    $(XTALK_TRACE_SESSION) > $(XTALK_TRACE_DIR)/$*.$$pass.log 2>&1 \
	    || { grep -h '^Error' $(XTALK_TRACE_DIR)/$*.$$pass.log; echo "crosstalk: trace session $* failed"; exit 1; }; \
	    grep -h '^trace' $(XTALK_TRACE_DIR)/$*.$$pass.log; \
	    [ $$pass = windows ] || $(XTALK_TRACE_TABLE) nets --trace $(XTALK_TRACE_DIR)/$*.paths.txt --spef $$spef \
	      --count $(XTALK_TRACE_COUNT) --out $(XTALK_TRACE_DIR)/$*.aggressors.txt || exit 1; \
	  done; \
	  $(XTALK_TRACE_TABLE) report --trace $(XTALK_TRACE_DIR)/$*.windows.txt --spef $$spef --def $$def \
	    --count $(XTALK_TRACE_COUNT) --title "$(DESIGN) $*" --out $(XTALK_TRACE_DIR)/$*.txt
