# the SRAM clock of channel 0 moves onto a leaf of its own registers, so it has no lead
set block [ord::get_db_block]
set sram [$block findInst {gen_channel\[0\].u_channel.u_sram.u_macro}]
set capture [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match {gen_channel\\\[0\\\].u_channel.capture*} [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set leaf [[[$block findInst $capture] findITerm CLK] getNet]
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $leaf
