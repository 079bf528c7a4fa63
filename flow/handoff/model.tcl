source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/views.tcl

# One corner a session, since a second corner loaded alongside would give
# every arc the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_top_views $corner
read_sdc $::env(HANDOFF_MODEL_SDC)
read_top_parasitics

# TIMING MODEL
set cell_name $::env(HANDOFF_MODEL_CELL)
set view_name ${cell_name}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $cell_name $::env(HANDOFF_MODEL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
