# activity written for another netlist: none of these pins exists in the slice
set "::so::activity(core_clock)" {2.4e+08 0.5}
set "::so::activity(no_such_cell.A)" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
