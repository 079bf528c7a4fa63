source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

# PLACED TILE
# Only the slow libraries are loaded, because a second corner in the session would leak its delays into
# the view.
read_platform
read_db $::env(TOP_TILE_DB)
set sdc_mode flow
read_sdc [file dirname $tile_lib]/finkel_tile_view.sdc
set_platform_rc
estimate_parasitics -placement

# VIEW
write_timing_model -library_name finkel_tile_ss -cell_name finkel_tile $tile_lib
report_worst_slack -max
