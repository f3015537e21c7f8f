# Clock wires in the placement estimate, from sign-off's extraction of the routed base of
# run 13 at the slow corner: its clock nets carry 0.166 fF/um and 0.44 ohm/um of wire. The
# via cuts add 84% to the resistance, but at the pins, where they barely delay the clock,
# and taken per micron they made the long trunk nets late in the estimate. The signal
# estimate of wire_rc.tcl gave the clock 1.75 times the capacitance, and the tree was
# balanced on delays that the extraction spread 1.8 times as wide. Resistance in kohm/um,
# capacitance in pF/um; the fast corner takes 0.88 of the nominal capacitance. A session
# that loads one corner sets that corner's wires only.
foreach {corner_name resistance capacitance} {slow 4.4e-4 1.66e-4 fast 4.4e-4 1.30e-4} {
    if {[sta::find_scene $corner_name] ne "NULL"} {
        set_wire_rc -corner $corner_name -clock -resistance $resistance -capacitance $capacitance
    }
}
