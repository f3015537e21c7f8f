# estimated wires take the technology's own resistance and capacitance of the layers
# that carry them, clocks on the upper pair
set_wire_rc -signal -layers [list $signal_bottom_layer Metal3]
set_wire_rc -clock -layers [list $clock_bottom_layer Metal4]
