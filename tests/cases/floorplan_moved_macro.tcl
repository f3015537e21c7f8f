# channel 3's sram lifted off the south edge, turned to R0 and pushed into the centre gap;
# the check must fail the row, the orientation and the gap
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_channel_pattern [$inst getName] -> channel] && $channel == 3} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [expr {[$box xMin] + 40000}] [expr {[$box yMin] + 37800}]
    }
}
