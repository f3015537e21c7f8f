# The fast corner takes the extraction's minimum, 0.88 of its nominal capacitance, where
# the slow corner's estimate would hide hold misses at the SRAM inputs. Read after
# wire_rc.tcl in the stages that time both corners.
foreach layer {Metal2 Metal3 Metal4} {
    set_layer_rc -corner fast -layer $layer -resistance 4.4e-4 -capacitance 2.3e-4
}
set_layer_rc -corner fast -layer Metal5 -resistance 4.4e-4 -capacitance 1.75e-4
set_wire_rc -corner fast -signal -resistance 4.4e-4 -capacitance 2.3e-4
set_wire_rc -corner fast -clock -resistance 4.4e-4 -capacitance 2.3e-4
