# the first Metal5 strap of VDD and the first VSS via from Metal1 to Metal2 removed
set block [ord::get_db_block]
foreach {net_name wanted} {VDD Metal5 VSS via1_2*} {
    set net [$block findNet $net_name]
    set done 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set name [[$box getBlockVia] getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            if {!$done && [string match $wanted $name]} {
                odb::dbSBox_destroy $box
                set done 1
            }
        }
    }
}
