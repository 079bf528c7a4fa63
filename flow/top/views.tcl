source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

# PLACED TILE
# One corner a session, because a second corner loaded beside it would leak its delays into the view.
set corner $::env(TOP_VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $::env(TOP_TILE_DB)
set sdc_mode flow
read_sdc $::env(TOP_VIEW_DIR)/finkel_tile_view.sdc
set_platform_rc
estimate_parasitics -placement

# VIEW
write_timing_model -library_name finkel_tile_$corner -cell_name finkel_tile \
  $::env(TOP_VIEW_DIR)/finkel_tile_$corner.lib
report_worst_slack -max
