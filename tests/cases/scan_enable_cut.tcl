# the scan enable of one capture register in channel 2 is cut, so that chain stops there
set block [ord::get_db_block]
set flop [$block findInst {gen_channel\[2\].u_channel.capture\[0\]_reg}]
[$flop findITerm SCE] disconnect
