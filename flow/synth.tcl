# Synthesis of csc_reduction

yosys -import
source flow/kit.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

proc progress {message} {
  puts "synth: $message"
}

# Read cells and SRAMs as black boxes
progress "reading $slow_corner cells and SRAM views"
read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# Read the RTL
set rtl_files $::env(RTL_FILES)
progress "reading [llength $rtl_files] RTL files"
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# Keep every register of the RTL
# Merged registers and recoded state machines left 218 registers of the final netlist without a proved partner in the
# RTL, so registers are kept apart and state machines keep their encoding.
yosys proc
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} \
  {t:$aldffe} {t:$dffsr} {t:$dffsre}

# Map each module on its own
# The netlist is flattened only after mapping, so that every cell keeps its unit's instance path in its name
# and placement regions can find it.
progress "coarse synthesis"
synth -top $design -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name flops after their registers
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Map flops and logic at the slow corner
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
progress "mapping flops"
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.010"
close $handle
set period_ps 13333
progress "mapping logic for a $period_ps ps period"
# Map with ABC's standard script under the period
# The delay-oriented script gave 45% more cells for no slack that placement needed (runs/synthesis_mapping.rst).
abc -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# Tie constants, one cell for each module instance
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# Flatten
# Give mapped cells public names first, or flatten drops their instance paths.
progress "flattening"
yosys rename -enumerate -pattern g% c:*
flatten
opt_clean -purge
check -assert -mapped

# Record and write
set lib_args [list -liberty $slow_lib]
foreach lib $sram_libs {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
progress "wrote $out_dir/$design.v"
