source [file join [file dirname [info script]] open.tcl]
open_stage $::env(STAGE)
write_def $build_dir/$::env(STAGE)/$design.def
