# the output register of psum_out_valid loses its reset
set block [ord::get_db_block]
[[$block findInst psum_out_valid_reg] findITerm RESET_B] disconnect
