# the write enable register of the first SRAM takes the core reset as an asynchronous clear
set case_block [ord::get_db_block]
set case_reset NULL
foreach case_inst [$case_block getInsts] {
    set case_iterm [$case_inst findITerm RESET_B]
    if {$case_iterm ne "NULL" && [$case_iterm getNet] ne "NULL"} {
        set case_net [$case_iterm getNet]
        set case_driver NULL
        foreach case_pin [$case_net getITerms] {
            if {[$case_pin isOutputSignal]} {
                set case_driver $case_pin
            }
        }
        if {$case_driver ne "NULL" && ![string match sg13g2_tie* [[[$case_driver getInst] getMaster] getName]]} {
            set case_reset $case_net
            break
        }
    }
}
foreach case_inst [$case_block getInsts] {
    if {[[$case_inst getMaster] isBlock]} {
        break
    }
}
set case_net [[$case_inst findITerm A_WEN] getNet]
while 1 {
    foreach case_pin [$case_net getITerms] {
        if {[$case_pin isOutputSignal]} {
            set case_source [$case_pin getInst]
        }
    }
    if {[$case_source findITerm CLK] ne "NULL"} {
        break
    }
    foreach case_pin [$case_source getITerms] {
        if {[$case_pin isInputSignal]} {
            set case_net [$case_pin getNet]
        }
    }
}
set case_clear [$case_source findITerm RESET_B]
$case_clear disconnect
$case_clear connect $case_reset
puts "case: [$case_source getName] cleared by [$case_reset getName]"
