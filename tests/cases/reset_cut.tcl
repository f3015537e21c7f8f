# the output register of psum_out_valid loses its reset and holds its own value, so it
# stays unknown after reset
set block [ord::get_db_block]
set flop [$block findInst psum_out_valid_reg]
[$flop findITerm RESET_B] disconnect
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm Q] getNet]
