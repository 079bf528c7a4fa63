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

# SIMULATION
SIMULATE = poppy sim
SIMULATE_OPTIONS = --threads 4 --seed 1

# EQUIVALENCE
CHECK_EQUIVALENCE = eqcheck --config
