# the widest clock leaf at an eco site takes flops beside its own until it drives 7 sinks,
# one over the base's limit
set block [ord::get_db_block]
set leaf NULL
set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $inputs {
        set name [[$iterm getInst] getName]
        if {[[[$iterm getInst] getMaster] isSequential] &&
                [lsearch -exact [lmap pattern $eco_patterns {string match $pattern $name}] 1] >= 0} {
            if {[llength $inputs] > [llength $sinks]} {
                set leaf $net
                set sinks $inputs
            }
            break
        }
    }
}

set neighbour [[lindex $sinks 0] getInst]
lassign [$neighbour getLocation] x y
for {set count [llength $sinks]} {$count < 7} {incr count} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] extra_leaf_flop_$count]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $leaf
}
puts "case: [$leaf getName] drives $count sinks"
