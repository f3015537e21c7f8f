source [file join [file dirname [info script]] open.tcl]

# link the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/synth/$design.v
link_design $design

# swap every flop for its mux-D twin
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach {plain scan} $scan_flops {
    set scan_master($plain) [$db findMaster $scan]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_master($master)]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master($master) ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops replaced"

save_stage scan
