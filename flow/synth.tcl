yosys -import
source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(BUILD_DIR)/synth
file mkdir $stage_dir
set rtl_files $::env(RTL_FILES)
set cell_lib [lindex $slow_libs 0]

# read
foreach lib $slow_libs {
    read_liberty -lib $lib
}
read_slang --threads 4 --top $design -G CHANNELS=$channels {*}$rtl_files
hierarchy -check -top $design

# generic
# No state machine is extracted. With fsm -norecode the machine is still rebuilt by
# fsm_map and its unused states dropped, and a recoded machine kept the RTL's register
# names on flops holding other bits, which the sign-off equivalence check could not match.
synth -top $design -flatten -booth -nofsm -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge

# flops keep the name of the register they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# logic
setundef -zero
set constraint_file $stage_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# The stock script's dc2 rewrites the prefix adders into ripple carries, which are smaller
# but took 7 ns of the period once placed, so mapping starts from the structure as built.
set script_file $stage_dir/abc.script
set handle [open $script_file w]
puts $handle [join [list strash "&get -n" "&fraig -x" "&put" scorr strash "&get -n" "&dch -f" \
    "&nf -D $abc_delay_ps" "&put" buffer "upsize -D $abc_delay_ps" "dnsize -D $abc_delay_ps" "stime -p"] "\n"]
close $handle
abc -liberty $cell_lib -constr $constraint_file -script $script_file \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# check and write
tee -o $stage_dir/check.rpt check -assert -mapped
tee -o $stage_dir/cells.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $stage_dir/$design.v
