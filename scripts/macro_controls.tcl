source $::env(SETTINGS)
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    foreach case $::env(CASE) {
        source $case
    }
}

# The SRAM's enable, write and read inputs must change only at clock edges, so each comes
# from a register whose clear and set are tied off, through buffers or inverters at most.
set block [ord::get_db_block]
set control_pins {A_MEN A_WEN A_REN}
set tie_master [lindex $tie_high 0]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set macros 0
set checked 0
set failures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach pin $control_pins {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set path {}
        set verdict ""
        while {$verdict eq ""} {
            if {$net eq "NULL"} {
                set verdict "not connected"
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                set verdict "no driver on [$net getName]"
                break
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            lappend path "[$source getName] ($master)"
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set net [input_net $source]
                continue
            }
            if {[$source findITerm CLK] eq "NULL"} {
                set verdict "driven by logic, not by a register"
                break
            }

            # a clear or set that is not tied high acts at once on the output
            foreach async {RESET_B SET_B} {
                set async_iterm [$source findITerm $async]
                if {$async_iterm eq "NULL"} {
                    continue
                }
                set async_net [$async_iterm getNet]
                set tie [expr {$async_net eq "NULL" ? "NULL" : [net_driver $async_net]}]
                if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $tie_master} {
                    set from [expr {$async_net eq "NULL" ? "nothing" : [$async_net getName]}]
                    set verdict "register with an asynchronous $async from $from"
                }
            }
            if {$verdict eq ""} {
                set verdict ok
            }
        }
        incr checked
        if {$verdict eq "ok"} {
            puts "macro: [$inst getName]/$pin from [lindex $path end]"
        } else {
            incr failures
            puts "FAIL [$inst getName]/$pin: $verdict, through [join $path { <- }]"
        }
    }
}

puts "check: $failures failures, $checked pins of $macros macros"
if {$macros == 0 || $failures > 0} {
    puts "FAIL macro controls"
    exit 1
}
puts "PASS macro controls"
