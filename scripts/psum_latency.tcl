source $::env(SETTINGS)
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    foreach case $::env(CASE) {
        source $case
    }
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

# the registers that psum_in reaches, each with the registers after it and whether its
# output reaches psum_out
set failures 0
set first [dict create]
set successors [dict create]
set to_output [dict create]
set queue {}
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
    dict set first $name [lmap flop $flops {$flop getName}]
    lappend queue {*}$flops
}
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$inst getName]
    if {[dict exists $successors $name]} {
        continue
    }
    set flops {}
    set ports {}
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        lassign [reach $q] flops ports
    }
    dict set successors $name [lmap flop $flops {$flop getName}]
    dict set to_output $name [expr {[lsearch -glob $ports psum_out*] >= 0}]
    lappend queue {*}$flops
}

# Only registers with a path on to psum_out count. A status flag that samples the sums and
# holds itself is a loop off that path, and is left out.
set counted [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name next} $successors {
        if {[dict exists $counted $name]} {
            continue
        }
        if {[dict get $to_output $name] || [llength [lmap flop $next {expr {[dict exists $counted $flop] ? 1 : [continue]}}]]} {
            dict set counted $name 1
            set changed 1
        }
    }
}
set left_out [lmap name [dict keys $successors] {expr {[dict exists $counted $name] ? [continue] : $name}}]

# register stages from a counted register to psum_out, shortest and longest; a loop fails
proc stages {name} {
    global memo visiting successors to_output counted
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    if {[info exists visiting($name)]} {
        error "a loop through $name"
    }
    set visiting($name) 1
    set shortest inf
    set longest -inf
    if {[dict get $to_output $name]} {
        set shortest 1
        set longest 1
    }
    foreach flop [dict get $successors $name] {
        if {![dict exists $counted $flop]} {
            continue
        }
        lassign [stages $flop] low high
        set shortest [expr {min($shortest, $low + 1)}]
        set longest [expr {max($longest, $high + 1)}]
    }
    unset visiting($name)
    set memo($name) [list $shortest $longest]
    return $memo($name)
}

set overall_low inf
set overall_high -inf
dict for {name flops} $first {
    set low inf
    set high -inf
    if {[catch {
        foreach flop $flops {
            if {[dict exists $counted $flop]} {
                lassign [stages $flop] shortest longest
                set low [expr {min($low, $shortest)}]
                set high [expr {max($high, $longest)}]
            }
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
puts "latency: [dict size $successors] registers after psum_in, [llength $left_out] with no path to psum_out left out[expr {[llength $left_out] ? " ([join [lrange [lsort $left_out] 0 3] {, }])" : ""}]"
puts "latency: psum_in to psum_out through $overall_low to $overall_high registers, limit $limit"
puts "latency: $failures failures"
if {$failures > 0} {
    exit 1
}
