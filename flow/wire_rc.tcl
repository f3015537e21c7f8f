# Estimated wires follow the extraction, not the technology LEF. The LEF's layer values give
# about 0.09 fF/um, while the extraction of the first routed slice gave the partial-sum wires
# 0.27 fF/um at the typical corner (0.479 pF over about 1.8 mm), most of it coupling to their
# neighbours. The extraction rules give Metal2 to Metal5 0.44 ohm/um at the minimum width.
# The values below take the slow corner's 11% on both, so repair sees the wires that
# sign-off times. Resistance in kohm/um, capacitance in pF/um.
foreach layer {Metal2 Metal3 Metal4} {
    set_layer_rc -layer $layer -resistance 4.9e-4 -capacitance 2.9e-4
}
set_layer_rc -layer Metal5 -resistance 4.9e-4 -capacitance 2.2e-4
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-3
}

# placement estimates take the average of the layers that carry each kind of net
set_wire_rc -signal -layers [list $signal_bottom_layer Metal3 Metal4]
set_wire_rc -clock -layers [list $clock_bottom_layer Metal4]
