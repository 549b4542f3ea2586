# Synthesis

yosys -import
source $::env(FLOW_SETUP)
set out $::env(STAGE_OUT)
file mkdir $out

# Read cells and macros as black boxes
read_liberty -lib $slow_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Read the RTL
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate flat, with log-depth carry logic and without ABC
# The default map gives every adder and comparator a ripple carry, which takes 0.7 ns a bit at the slow corner.
synth -flatten -top $design -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -flatten -top $design -noabc -run fine:
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Map flops and logic to the slow corner
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 20"
close $constraints
abc -script $abc_script -liberty $slow_lib {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps

# Clean up ties and assigns
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$assign_buffer
check -assert

# Write netlist and area
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
tee -q -o $out/stat.json stat -json -liberty $slow_lib 
tee -o $out/stat.txt stat -liberty $slow_lib
