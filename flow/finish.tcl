source [file join [file dirname [info script]] open.tcl]
open_stage detail_route

check_placement -verbose
check_antennas
global_connect

save_stage final
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
