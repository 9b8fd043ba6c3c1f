yosys -import
source flow/settings_synth.tcl
source flow/libraries.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
set liberty_files [concat [cell_libraries SS $vt_base] [cell_libraries SS $vt_fast]]
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach file [concat $liberty_files [macro_library]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ELABORATION
# The SRAM's own simulation model stays out: the macro is a black box from its Liberty view.
set rtl_files [lsort [glob rtl/*.sv]]
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Arrays of registers become flops here, word by word, before the generic synthesis can merge their
# ports, widen their words or take a register behind a lookup table into it. Each flop then keeps the
# name of its array element or register, which sign-off's comparison with the RTL pairs by name. On
# run aj's netlist OPT_MEM_WIDEN had joined the pilot generator's arrays four carriers to a word, so
# that u_frontend.u_pilot.advance_q[1][0] held carrier 4's bit, and MEMORY_DFF had taken 15 lookup
# output registers into their tables and left them with generated names.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# The design is flattened with no ABC pass and no adder cells here, so that one delay-driven ABC run maps
# the whole netlist later. Carry chains use a Kogge-Stone look-ahead.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
# Every flop takes the name of the register bit it drives, which placement, scan and equivalence rely on.
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH*
opt -purge

# FLOPS
# Flops map to the LVT library alone, where DFFHQx4 is barred so that every flop has a scan twin.
dfflibmap -liberty [lindex [cell_libraries SS $vt_base] end] {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
# ABC only maps here: its default script restructures first (dc2, dch), which turned the look-ahead
# adders into ripple chains. On the same RTL, mapping alone took the worst counter from 22 cells to 12
# and the half-rate interpolation sum from 28 to 23, for 10% more area.
set abc_script "+strash;&get,-n;&nf,{D};&put;buffer;upsize,{D};dnsize,{D}"
abc -D $clock_period -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [macro_library]

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
