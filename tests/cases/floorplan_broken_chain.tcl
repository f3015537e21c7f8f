# the scan input of one capture register in channel 2 is moved to its own output, so that
# its chain loops on itself and the rest of it hangs on no chain; the chain check must fail
set block [ord::get_db_block]
set flop [$block findInst {gen_channel\[2\].u_channel.capture\[0\]_reg}]
set input [$flop findITerm SCD]
$input disconnect
$input connect [[$flop findITerm Q] getNet]
