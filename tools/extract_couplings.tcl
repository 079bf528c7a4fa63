# COUPLED EXTRACTION
# laypnr keeps every coupling as a capacitor between the two nets with -pairs, over all layers and summed
# by pair. Without it, couplings to wires on other layers are grounded and the rest are listed by piece.
# Pairs under the threshold are grounded, and its default of 0.1 fF grounds about three quarters of the
# tile's coupling, so the bound runs with 0.
foreach name {XTALK_DB XTALK_SPEF XTALK_RULES XTALK_COUPLING_THRESHOLD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {XTALK_DB XTALK_RULES} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

read_db $::env(XTALK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -pairs -coupling_threshold $::env(XTALK_COUPLING_THRESHOLD) -ext_model_file $::env(XTALK_RULES)
file mkdir [file dirname $::env(XTALK_SPEF)]
write_spef $::env(XTALK_SPEF)
