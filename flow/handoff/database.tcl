source [file dirname [info script]]/../common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(HANDOFF_BLOCK_LEF)]} {
  read_lef $platform_dir/lef/fakeram7_256x34.lef
  read_lef $::env(HANDOFF_BLOCK_LEF)
}
read_def $::env(HANDOFF_DEF)
write_db $::env(HANDOFF_DB)
