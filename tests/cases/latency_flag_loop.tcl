# A flag like the overflow flag of the second revision: a flop beside the add stage that
# samples relay_sum[23] and the add stage's next sum and holds itself. It leads to no
# psum_out pin, so the check must still find 4 registers and pass.
set block [ord::get_db_block]
set relay [$block findInst {u_psum.relay_sum\[23\]_reg}]
set add [$block findInst {u_psum.add_sum\[23\]_reg}]

set flag [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] flag_case_reg]
set hold [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21o_1] flag_case_hold]
set next [odb::dbNet_create $block flag_case_next]
set state [odb::dbNet_create $block flag_case_state]

[$hold findITerm A1] connect [[$relay findITerm Q] getNet]
[$hold findITerm A2] connect [[$add findITerm D] getNet]
[$hold findITerm B1] connect $state
[$hold findITerm X] connect $next
[$flag findITerm D] connect $next
[$flag findITerm Q] connect $state
[$flag findITerm CLK] connect [[$add findITerm CLK] getNet]
