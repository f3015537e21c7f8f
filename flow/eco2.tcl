source [file join [file dirname [info script]] eco.tcl]

# A start net that already drives the kit's fanout limit of 8 hands one of its loads, a
# gate where it has one, to a buffer, whose output then also takes the revision's new load.
proc tap {net} {
    global clock_fanout_limit
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set loads "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $iterm
        }
    }
    if {[dict size $loads] < $clock_fanout_limit} {
        return $net
    }

    # a net tapped already hands out its buffer's output while that has room
    set name eco2_tap_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    set tapped [[ord::get_db_block] findNet $name]
    if {$tapped ne "NULL"} {
        if {[llength [$tapped getITerms]] > $clock_fanout_limit} {
            error "eco: $name drives the fanout limit already"
        }
        return $tapped
    }
    set keys [lsort [dict keys $loads]]
    set moved [dict get $loads [lindex $keys 0]]
    foreach key $keys {
        set iterm [dict get $loads $key]
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set moved $iterm
            break
        }
    }
    set tapped [new_net $name]
    add_cell sg13g2_buf_1 ${name}_gate [list A $net X $tapped]
    move_pin [$moved getInst] [[$moved getMTerm] getName] $tapped
    return $tapped
}

# The flags sit beside the add registers of their line. A line wraps when the relayed sum
# and the buffered own sum have one sign and the add stage's input has the other. The
# relayed sum's sign and the buffer's oldest entry are registers, and whenever a pop adds
# the two the D input of the add register holds their sum, so the flag reads that net.
set relay_valid [register u_psum.relay_valid_reg]
set head [tap [pin_net [register chain_head_reg] Q]]
set core_reset [pin_net $relay_valid RESET_B]

set head_n [new_net eco2_head_n]
add_cell sg13g2_inv_1 eco2_head_n_gate [list A $head Y $head_n]
set filled [new_net eco2_filled]
add_cell sg13g2_or2_1 eco2_filled_gate [list A [tap [pin_net [register {u_psum.count\[0\]_reg}] Q]] \
    B [tap [pin_net [register {u_psum.count\[1\]_reg}] Q]] X $filled]
set pop [new_net eco2_pop]
add_cell sg13g2_and3_1 eco2_pop_gate [list A $head_n B [tap [pin_net $relay_valid Q]] C $filled X $pop]

# register 0x05 in page 0, decoded from the access registers
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [tap [pin_net [register "access_address\\\[$bit\\\]_reg"] Q]]
}
set page_zero [new_net eco2_page_zero]
add_cell sg13g2_nor4_1 eco2_page_zero_gate [list A [lindex $address 4] B [lindex $address 5] \
    C [lindex $address 6] D [lindex $address 7] Y $page_zero]
set odd_zero [new_net eco2_odd_zero]
add_cell sg13g2_nor2_1 eco2_odd_zero_gate [list A [lindex $address 1] B [lindex $address 3] Y $odd_zero]
set status [new_net eco2_status]
add_cell sg13g2_and4_1 eco2_status_gate [list A $page_zero B $odd_zero C [lindex $address 0] \
    D [lindex $address 2] X $status]
set write_status [new_net eco2_write_status]
add_cell sg13g2_and3_1 eco2_write_status_gate [list A [tap [pin_net [register access_valid_reg] Q]] \
    B [tap [pin_net [register access_write_reg] Q]] C $status X $write_status]

# stage 2 of the port's sequence, in which the read register loads
set loading [new_net eco2_loading]
add_cell sg13g2_nor2b_1 eco2_loading_gate [list A [tap [pin_net [register {u_regport.stage\[0\]_reg}] Q]] \
    B_N [tap [pin_net [register {u_regport.stage\[1\]_reg}] Q]] Y $loading]

foreach {line sign own} {0 23 20 1 47 41} {
    set add [register "u_psum.add_sum\\\[$sign\\\]_reg"]
    set relay_sign [tap [pin_net [register "u_psum.relay_sum\\\[$sign\\\]_reg"] Q]]
    set own_sign [tap [pin_net [register "u_psum.oldest\\\[$own\\\]_reg"] Q]]
    set flag_net [new_net "overflow\\\[$line\\\]"]

    set same [new_net eco2_same$line]
    add_cell sg13g2_xnor2_1 eco2_same${line}_gate [list A $relay_sign B $own_sign Y $same]
    set flipped [new_net eco2_flipped$line]
    add_cell sg13g2_xor2_1 eco2_flipped${line}_gate [list A [pin_net $add D] B $relay_sign X $flipped]
    set wrapped [new_net eco2_wrapped$line]
    add_cell sg13g2_and3_1 eco2_wrapped${line}_gate [list A $pop B $same C $flipped X $wrapped]

    # a write of 1 clears the flag, and a wrap in the same clock sets it again
    set kept [new_net eco2_kept$line]
    add_cell sg13g2_nand2_1 eco2_kept${line}_gate [list A $write_status \
        B [tap [pin_net [register "access_data\\\[[expr {$line + 4}]\\\]_reg"] Q]] Y $kept]
    set next [new_net eco2_next$line]
    add_cell sg13g2_a21o_1 eco2_next${line}_gate [list A1 $flag_net A2 $kept B1 $wrapped X $next]

    # The flag joins the add register's clock leaf and takes its place in the scan chain,
    # just ahead of it.
    set flag [add_cell sg13g2_sdfrbpq_1 "overflow\\\[$line\\\]_reg" [list D $next Q $flag_net \
        CLK [pin_net $add CLK] RESET_B [tap $core_reset] SCE [tap [pin_net $add SCE]] SCD [pin_net $add SCD]]]
    move_pin $add SCD $flag_net

    # STATUS bit 4 + line reads the flag. The port's read register loads in stage 2 of the
    # port's sequence and holds its output in every other, so the flag, gated by that stage
    # and the STATUS decode, is ORed into its D input.
    set read [register "u_regport.core_read\\\[[expr {$line + 4}]\\\]_reg"]
    set shown [new_net eco2_shown$line]
    add_cell sg13g2_and3_1 eco2_shown${line}_gate [list A $status B $flag_net C $loading X $shown]
    set read_data [new_net eco2_read$line]
    add_cell sg13g2_or2_1 eco2_read${line}_gate [list A [pin_net $read D] B $shown X $read_data]
    move_pin $read D $read_data
}

# CONFIG bits 15:8 read 0x03
revision_bit9

# counts ahead of routing
set changes [count_changes]
if {$changes > 300} {
    error "eco: $changes cells added or moved, over the limit of 300"
}

# Hold at the touched inputs is mended and routed again, for three rounds at most, since a
# mended input can put its neighbour under the margin.
route_revision 1
extract_corners routed
report_slack "round 1, extracted"
for {set round 1} {[mend_endpoints $round] > 0} {incr round} {
    if {$round == 3} {
        error "eco: touched register inputs still under the hold margin"
    }
    count_changes
    route_revision [expr {$round + 1}]
    extract_corners mended
    report_slack "round [expr {$round + 1}], extracted"
}
count_changes
progress "done"
