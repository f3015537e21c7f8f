# channel 2's SRAM moved one placement site east, with its orientation and status kept; a
# fixed instance takes a new location only while it is unfixed
set block [ord::get_db_block]
set sram [$block findInst {gen_channel\[2\].u_channel.u_sram.u_macro}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$sram getPlacementStatus]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + $site_width}] $y
$sram setPlacementStatus $status
