# psum_in[0] moved one Metal-layer pitch north along the west edge, its shape and layer kept
set block [ord::get_db_block]
set bterm [$block findBTerm {psum_in[0]}]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set step [$layer getPitch]
lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x_min y_min x_max y_max
odb::dbBox_destroy $pin_box
odb::dbBox_create $bpin $layer $x_min [expr {$y_min + $step}] $x_max [expr {$y_max + $step}]
