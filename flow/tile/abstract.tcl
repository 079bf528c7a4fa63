source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings.tcl

read_platform
read_db $build_dir/final/$design_name.odb

# Each layer that the tile uses, M6 and M7 of its straps included, is blocked
# over the whole outline, so the top crosses the tile above M7 only and meets
# it at its pins.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
