source [file join [file dirname [info script]] open.tcl]
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chains: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

# flops whose data come straight from another clock, a constant or a port: synchronizer
# first stages, on which no chain may end
proc first_stage {flop domain} {
    global scan_masters domain_of
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    return [expr {[info exists domain_of([$source getName])] && $domain_of([$source getName]) ne $domain}]
}

# domains
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set domain_of([$inst getName]) [clock_port $inst]
        lappend flops $inst
    }
}
set core_flops {}
set port_flops {}
foreach flop $flops {
    switch $domain_of([$flop getName]) {
        core_clk { lappend core_flops $flop }
        port_clk { lappend port_flops $flop }
        default { error "chains: [$flop getName] is clocked from $domain_of([$flop getName])" }
    }
}

# order by location: the core flops in vertical strips of equal count, each walked
# row band by row band in alternating directions
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set band 15.12
set by_x [lmap entry [lsort -real -index 0 [lmap flop $core_flops {list [lindex [centre $flop] 0] $flop}]] {lindex $entry 1}]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [serpentine [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $band]
}
lappend chains [serpentine $port_flops $band]

# stitch from scan_in to scan_out
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set last [lindex $members end]
    if {[first_stage $last $domain_of([$last getName])]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL"} {
        lappend tie_nets $old
    }
    lassign [centre [lindex $members 0]] x0 y0
    lassign [centre [lindex $members end]] x1 y1
    puts [format "chains: chain %d, %s, %d flops, from (%.0f, %.0f) to (%.0f, %.0f) um" \
        $chain $domain_of([[lindex $members 0] getName]) [llength $members] $x0 $y0 $x1 $y1]
}

# The tie cells that held the scan outputs low go when nothing else uses them. They go in
# the order of their net names, since the order of the handles follows the session's memory
# and the freed database entries are reused by the next stage's buffers.
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

save_stage chains
