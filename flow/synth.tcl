yosys -import
source flow/settings.tcl

set out build/synth
file mkdir $out
set rtl_files $::env(RTL_FILES)

set lib_args {}
foreach lib $corner_libs(slow) { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# READ
# Cells and macros instantiated in the RTL stay black boxes.
read_liberty -overwrite -setattr liberty_cell -lib {*}$corner_libs(slow)
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
opt_clean -purge

# GENERIC
synth -top $design -run :fine
synth -top $design -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# FLOPS
# Each register takes the name of its output inside its own module, before flattening merges that
# name with the names of the ports it drives.
splitnets
yosys rename -wire t:*DFF*
if {!$::env(SYNTH_HIERARCHICAL)} {
  flatten
}
opt -purge
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# REPORTS
tee -o $out/check.rpt check
tee -o $out/stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/$design.v
