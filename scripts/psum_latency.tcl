source $::env(SETTINGS)
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set limit 4

set block [ord::get_db_block]
set flop_masters [dict values $scan_flops]

# the flops and output ports that a net reaches through logic alone; scan, reset and
# clock pins carry no partial sum
proc reach {net} {
    global flop_masters
    set flops {}
    set ports {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $flop_masters} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                }
                continue
            }
            if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list [lsort -unique $flops] [lsort -unique $ports]]
}

# register stages from a flop to psum_out, shortest and longest; a loop fails
proc stages {inst} {
    global memo visiting
    set name [$inst getName]
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    if {[info exists visiting($name)]} {
        error "a loop through $name"
    }
    set visiting($name) 1
    set q [[$inst findITerm Q] getNet]
    set shortest inf
    set longest -inf
    if {$q ne "NULL"} {
        lassign [reach $q] flops ports
        foreach port $ports {
            if {[string match psum_out* $port]} {
                set shortest [expr {min($shortest, 1)}]
                set longest [expr {max($longest, 1)}]
            }
        }
        foreach flop $flops {
            lassign [stages $flop] low high
            set shortest [expr {min($shortest, $low + 1)}]
            set longest [expr {max($longest, $high + 1)}]
        }
    }
    unset visiting($name)
    set memo($name) [list $shortest $longest]
    return $memo($name)
}

set failures 0
set overall_low inf
set overall_high -inf
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {psum_in\[*} $name]} {
        continue
    }
    lassign [reach [$bterm getNet]] flops ports
    if {[llength $ports]} {
        puts "FAIL $name reaches [lindex $ports 0] without a register"
        incr failures
    }
    set low inf
    set high -inf
    if {[catch {
        foreach flop $flops {
            lassign [stages $flop] shortest longest
            set low [expr {min($low, $shortest)}]
            set high [expr {max($high, $longest)}]
        }
    } message]} {
        puts "FAIL $name: $message"
        incr failures
        continue
    }
    if {$high == -inf} {
        puts "FAIL $name reaches no psum_out pin"
        incr failures
        continue
    }
    if {$high > $limit} {
        puts "FAIL $name passes $high registers on its longest path to psum_out, over $limit"
        incr failures
    }
    set overall_low [expr {min($overall_low, $low)}]
    set overall_high [expr {max($overall_high, $high)}]
}
if {$overall_high == -inf} {
    puts "FAIL no psum_in pin reaches psum_out"
    incr failures
}
puts "latency: psum_in to psum_out through $overall_low to $overall_high registers, limit $limit"
puts "latency: $failures failures"
if {$failures > 0} {
    exit 1
}
