# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# TIMING
# The layout tool runs OpenROAD scripts as they are.
TIME_NETLIST = laypnr -exit -threads 4 -no_splash

# LAYOUT
# Each stage script runs in batch and exits non-zero on an error.
PNR = laypnr -exit -no_init -no_splash -threads 4
PLACE_AND_ROUTE = laypnr -threads 4
OPENROAD_EXE = /usr/local/bin/laypnr
# Repairs from the clock tree on run under laypnr's coupling model with timing windows.
COUPLING_MODEL := tools/coupling_aim.tcl
export COUPLING_MODEL

# SIMULATION
SIMULATE = poppy sim
SIMULATE_OPTIONS = --threads 4 --seed 1

# EQUIVALENCE
# Writes the reference and the job, and runs eqcheck; the proofs are in tools/equiv.mk.
EQUIV = python3 tools/equiv.py --threads 4 --budget 1200

# CHECK
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# CROSSTALK WITH TIMING WINDOWS
# laypnr's coupling model (set_signoff_aim -coupling) on the routed databases of make crosstalk-windows, and
# its probes. The scripts are in tools/; the make rules name only these variables.
XTALK_WINDOW_TIMER = laypnr -exit -no_init -no_splash -threads 4
XTALK_WINDOW_SESSION = $(XTALK_WINDOW_TIMER) tools/coupling_windows.tcl
XTALK_WINDOW_PROBE = $(XTALK_WINDOW_TIMER) tools/coupling_probes.tcl
XTALK_TRACE_SESSION = $(XTALK_WINDOW_TIMER) tools/coupling_trace.tcl
