# one more register ahead of the output register of psum_out[0]
set block [ord::get_db_block]
set output [$block findInst {psum_out\[0\]_reg}]
set data [$output findITerm D]
set net [$data getNet]
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] extra_stage]
[$extra findITerm D] connect $net
set delayed [odb::dbNet_create $block extra_stage_q]
[$extra findITerm Q] connect $delayed
$data disconnect
$data connect $delayed
