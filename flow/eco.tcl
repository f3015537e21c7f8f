set corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
set eco_dir $build_dir/final
file mkdir $eco_dir
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints

set started [clock milliseconds]
proc progress {what} {
    puts [format "eco: %s at %.1f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# start state, to count what the revision adds and moves
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set added {}
set touched_nets [dict create]
set round_nets [dict create]


# a register found by its name in the netlist, as a database instance
proc register {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "eco: $pattern matches [llength $cells] cells"
    }
    return [sta::sta_to_db_inst $cells]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

# the net ahead of the buffers and delay cells that hold repair put in front of a pin
proc source_net {net} {
    set inst [driver $net]
    while {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
            [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
        set net [pin_net $inst A]
        set inst [driver $net]
    }
    return $net
}

# the instances in the combinational fan-in of a net, to a depth of gates
proc fanin_cone {net depth} {
    set cone [dict create]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach each $front {
            if {[catch {driver $each} inst] || [[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return [dict values $cone]
}

# the one gate of a master that takes exactly the given source nets, ahead of buffers
proc gate_of {master_pattern nets} {
    set want [lsort [lmap net $nets {$net getName}]]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![catch {source_net [$iterm getNet]} source]} {
                lappend inputs [$source getName]
            }
        }
        if {[lsort $inputs] eq $want} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] gates $master_pattern take [join $want {, }]"
    }
    return [lindex $found 0]
}

# the input pin of a gate that a net reaches, ahead of buffers
proc input_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq $net} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "eco: $net does not reach [$inst getName]"
}

# the load of a net that lies in the read path of one bit of the port's read register
proc read_load {net bit} {
    set read [register "u_regport.core_read\\\[$bit\\\]_reg"]
    set cone [fanin_cone [pin_net $read D] 10]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] >= 0} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$net getName] has [llength $found] loads in the read path of bit $bit"
    }
    return [lindex $found 0]
}

# The page-0 decode of the register port, as synthesis built it: offsets 0 and 1 in any
# page are the NOR of address bits 1 to 3, and the read multiplexer ANDs that net with
# address bit 0 or its inverse inside the AND terms of its AND-OR gates. The page term is
# added further down the read path.
proc offset_decode {} {
    set bits [lmap bit {0 1 2 3} {pin_net [register "access_address\\\[$bit\\\]_reg"] Q}]
    set low_pair [pin_net [gate_of sg13g2_nor3_* [lrange $bits 1 3]] Y]
    set inverted [pin_net [gate_of sg13g2_inv_* [lrange $bits 0 0]] Y]
    return [list [lindex $bits 0] $inverted $low_pair]
}

# the gate of one read bit whose AND term takes the decode of offsets 0 and 1 with a given
# address bit 0 net, and the pin of that net
proc offset_term {bit select} {
    lassign [offset_decode] bit0 inverted low_pair
    set gate [read_load $low_pair $bit]
    set pin [input_on $gate $select]
    set other [input_on $gate $low_pair]
    if {[string index $pin 0] ne [string index $other 0] || [string index $pin 0] ni {A B}} {
        error "eco: $pin and $other of [$gate getName] are not one AND term"
    }
    return [list $gate $pin]
}

# the output net of the tie cell of one master nearest to a pin
# The shared tie nets leave room for one more load, but a stage that runs after another
# may find one full, so a net at the fanout limit is passed over.
proc nearest_tie {gate pin master output} {
    global clock_fanout_limit
    lassign [[$gate findITerm $pin] getAvgXY] found x y
    set nearest ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [llength [[[$inst findITerm $output] getNet] getITerms]] <= $clock_fanout_limit} {
            lassign [$inst getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $inst
                set best $distance
            }
        }
    }
    if {$nearest eq ""} {
        error "eco: no $master in the database"
    }
    return [pin_net $nearest $output]
}

# CONFIG bits 15:8 hold the revision. IDENT bit 9 reads the AND of the offset 0 and 1
# decode with address bit 0 low. Tying that address input high makes bit 9 of offsets 0
# and 1 read 1, with no gate added.
proc revision_bit9 {} {
    global tie_high
    lassign [offset_decode] bit0 inverted low_pair
    lassign [offset_term 9 $inverted] gate pin
    set tie [nearest_tie $gate $pin {*}$tie_high]
    move_pin $gate $pin $tie
    puts "eco: revision bit 9, [$gate getName]/$pin from [$inverted getName] to [$tie getName]"
}

# The bit 8 term of CONFIG is the AND of address bit 0 with the offset 0 and 1 decode. Its
# address input goes to the nearest tie-low net, which leaves the term at 0.
proc revision_clear_bit8 {} {
    global tie_low
    lassign [offset_decode] bit0 inverted low_pair
    lassign [offset_term 8 $bit0] gate pin
    set tie [nearest_tie $gate $pin {*}$tie_low]
    move_pin $gate $pin $tie
    puts "eco: revision bit 8, [$gate getName]/$pin from [$bit0 getName] to [$tie getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

# an added cell with its pins given as pin and net pairs
proc add_cell {master_name name connections} {
    global added
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
    return $inst
}

proc touch {net} {
    global touched_nets round_nets
    dict set touched_nets [$net getName] $net
    dict set round_nets [$net getName] $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Each added cell starts at the mean of the placed pins on its nets, in the order added,
# so that a chain of new gates lies between the registers it joins.
proc place_added {} {
    global added
    foreach inst $added {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set status [[$other getInst] getPlacementStatus]
                if {$other ne $iterm && $status ni {NONE UNPLACED}} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
        }
        if {[llength $xs] == 0} {
            error "eco: [$inst getName] has no placed neighbour"
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}

# The detailed placer legalizes with every start cell locked, so only added cells move.
proc legalize_added {} {
    global block start_places
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc count_changes {} {
    global block start_places added
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name]} {
            lassign [dict get $start_places $name] x y orient
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                incr moved
            }
        }
    }
    set masters [dict create]
    foreach inst $added {
        dict incr masters [[$inst getMaster] getName]
    }
    puts "eco: [llength $added] cells added, $moved start cells moved"
    dict for {master count} $masters {
        puts [format "eco:   %-22s %d" $master $count]
    }
    return [expr {[llength $added] + $moved}]
}

# parasitics from the kit's extraction rules, with the capacitance at 112% for the slow
# corner and 88% for the fast one, the spread that sign-off applies
# The flow's wire estimate leaves 2 ohm on Via1 to Via4 in the database, so the
# extraction takes each cut's resistance from the technology LEF again.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc extract_corners {tag} {
    global eco_dir design cut_resistance
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules
    write_spef $eco_dir/${design}_$tag.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $eco_dir/${design}_$tag.spef]
        set out [open $eco_dir/${design}_${tag}_$corner.spef w]
        while {[gets $in line] >= 0} {
            if {[string match {[*]C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
        }
        close $in
        close $out
        read_spef -corner $corner $eco_dir/${design}_${tag}_$corner.spef
    }
}

# register inputs on the nets that the revision touched
proc touched_endpoints {} {
    global touched_nets
    set pins {}
    dict for {name net} $touched_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return [lsort -unique $pins]
}

proc report_slack {tag} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner, setup %.3f ns, hold %.3f ns" $tag $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
}

# worst setup and hold slack of the touched register inputs, by corner
proc endpoint_slack {pins corner} {
    sta::set_cmd_scene [sta::find_scene $corner]
    set result {}
    foreach pin $pins {
        lappend result $pin [get_property $pin slack_max] [get_property $pin slack_min]
    }
    return $result
}

# The detailed router routes every net again from its guides, whatever wires the database
# holds, and it stops on some of its own wires that end in an extension at an off-grid pin
# (DRT-1010 at the SRAM pins). Every signal and clock wire is taken out ahead of it, and
# the guides of the global route stay.
proc unroute_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count nets taken out"
}

# Added cells are placed and routed, the routes of every touched net are made again, and
# the diodes, fill and supplies follow as in the flow's own routing stage.
proc route_revision {round} {
    global round_nets build_dir filler_cells antenna_rounds antenna_margin
    global signal_bottom_layer signal_top_layer clock_bottom_layer
    place_added
    legalize_added
    check_placement -verbose
    dict for {name net} $round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set round_nets [dict create]
    global_route -end_incremental -congestion_report_file $build_dir/final/congestion_$round.rpt
    progress "round $round, global route"

    filler_placement $filler_cells
    global_connect
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
    unroute_nets
    detailed_route -output_drc $build_dir/final/drc_$round.rpt -verbose 1
    puts "eco: round $round, [detailed_route_num_drvs] routing violations"
    for {set pass 0} {$pass < $antenna_rounds} {incr pass} {
        set nets [check_antennas]
        puts "eco: round $round, antenna pass $pass, $nets nets over the ratio"
        if {$nets == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
        global_connect
        legalize_added
        filler_placement $filler_cells
        global_connect
        unroute_nets
        detailed_route -output_drc $build_dir/final/drc_${round}_$pass.rpt -verbose 1
        puts "eco: round $round, [detailed_route_num_drvs] routing violations after antenna pass $pass"
    }
    progress "round $round, detailed route"

    # Extraction drops the router's patch wires, so the database and DEF are written first.
    save_revision
}

# Touched register inputs below the hold margin at the fast corner get a delay cell ahead
# of the pin, and a miss of setup stops the revision.
proc mend_endpoints {round} {
    global hold_margin added
    set short {}
    foreach corner {slow fast} {
        foreach {pin setup hold} [endpoint_slack [touched_endpoints] $corner] {
            if {$setup < 0.0} {
                error "eco: [get_full_name $pin] misses setup by [expr {-$setup}] ns at the $corner corner"
            }
            if {$hold < $hold_margin} {
                lappend short [get_full_name $pin]
                puts [format "eco: round %d, %s hold %.3f ns at the %s corner" $round [get_full_name $pin] $hold $corner]
            }
        }
    }
    set short [lsort -unique $short]
    puts "eco: round $round, [llength $short] touched register inputs under the hold margin"
    if {[llength $short] == 0} {
        return 0
    }
    remove_fillers
    global_route -start_incremental
    set index 0
    foreach name $short {
        set pin [get_pins $name]
        set db_pin [sta::sta_to_db_pin $pin]
        lassign [$db_pin getAvgXY] found x y
        set dbu [[ord::get_db_block] getDefUnits]
        set buffer eco_hold_${round}_$index
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name $buffer
        set inst [driver [$db_pin getNet]]
        puts "eco: [$inst getName] ([[$inst getMaster] getName]) ahead of $name"
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                touch $net
            }
        }
        incr index
    }
    return [llength $short]
}

proc save_revision {} {
    global eco_dir design
    global_connect
    check_placement -verbose
    check_antennas
    write_db $eco_dir/$design.odb
    write_def $eco_dir/$design.def
    write_verilog $eco_dir/$design.v
}

# timing of the start, then the routing state for incremental work
define_process_corner -ext_model_index 0 X
extract_corners start
report_slack "start, extracted"

remove_fillers
global_route -start_incremental
progress "start read"
