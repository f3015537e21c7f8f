set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

if {![info exists ::env(ORIGIN_ODB)] || ![file isfile $::env(ORIGIN_ODB)]} {
    puts "cell origin: FAIL, ORIGIN_ODB is not given or missing"
    exit 1
}
read_db $::env(ORIGIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flop_masters [dict values $scan_flops]

# origin of a cell from its master and from the name that the tool that made it gave
proc origin_of {inst} {
    global flop_masters sram_master
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        return "srams"
    }
    if {$master in $flop_masters} {
        return "scan flops"
    }
    foreach {pattern origin} {
        sg13g2_fill* "fill"
        sg13g2_decap* "fill"
        sg13g2_tiehi "tie-high cells"
        sg13g2_tielo "tie-low cells"
        sg13g2_antenna* "antenna diodes"
        *lgcp* "clock gates of the RTL"
    } {
        if {[string match $pattern $master]} {
            return $origin
        }
    }
    foreach {pattern origin} {
        TAP_* "tap cells"
        *_balance_* "balance buffers at clock gates and leaves"
        *_clock_buffer "SRAM clock buffers"
        clkload* "dummy loads of the clock tree"
        clkbuf* "clock tree buffers"
        delaybuf* "clock tree buffers"
        *_split "clock tree buffers"
        input* "port buffers"
        output* "port buffers"
        place* "buffers of the timing-driven global placement"
        hold* "hold buffers"
        wire* "wire, slew and fanout buffers"
        max_length* "wire, slew and fanout buffers"
        fanout* "wire, slew and fanout buffers"
        load_slew* "wire, slew and fanout buffers"
        split* "wire, slew and fanout buffers"
        rebuffer* "wire, slew and fanout buffers"
    } {
        if {[string match $pattern $name]} {
            return $origin
        }
    }
    return "logic from synthesis"
}

set table [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set origin [origin_of $inst]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set entry [expr {[dict exists $table $origin] ? [dict get $table $origin] : {0 0.0}}]
    dict set table $origin [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
}

set cells 0
set area 0.0
puts [format "%-48s %8s %12s" origin cells "area (um2)"]
foreach origin [lsort [dict keys $table]] {
    lassign [dict get $table $origin] count sum
    puts [format "%-48s %8d %12.0f" $origin $count $sum]
    if {$origin ni {fill srams}} {
        incr cells $count
        set area [expr {$area + $sum}]
    }
}
puts [format "%-48s %8d %12.0f" "standard cells without fill" $cells $area]

# loads per tie cell
set histogram [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        dict incr histogram $loads
    }
}
puts "tie cells by loads: [join [lmap loads [lsort -integer [dict keys $histogram]] {format "%d: %d" $loads [dict get $histogram $loads]}] {, }]"
