yosys -import

source $::env(BLOCK_DIR)/setup.tcl
set out $::env(STAGE_DIR)
if {[info exists ::env(TOP)]} { set design_name $::env(TOP) }
set parameters {}
if {[info exists ::env(SEGMENTS)]} { lappend parameters -G SEGMENTS=$::env(SEGMENTS) }
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set cell_libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${synth_vt}VT_SS_*.lib]
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${synth_vt}VT_SS_*.lib]
set macro_libs [glob -nocomplain $lib_dir/fakeram*.lib]

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Arrays written under several clock gates must become registers, which the memory mapper refuses.
read_slang -D SYNTHESIS --keep-hierarchy --no-implicit-memories --ignore-assertions --threads $::env(THREADS) \
  --top $design_name \
  {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# keep the units, flatten the rest
foreach pattern $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}
foreach pattern $synth_flatten_modules {
  setattr -mod -unset keep_hierarchy $pattern
}
synth -top $design_name -flatten -noabc
opt -purge

# registers take the names of the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
# The script builds no fanout trees. ABC's buffering splits a net into buffers of ten loads each without knowing
# where the loads sit, and after placement such a BUFx2 reached loads up to 186 um apart, which the placed estimate
# put at 310 ps and the route at 1.5 ns (run 011). The placer's repair buffers those nets by location instead.
abc -script $::env(FLOW_DIR)/lib/abc.script {*}$liberty_args {*}$dont_use \
  -constr $out/abc.constr -D $clock_period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $synth_driver A Y
check -assert -mapped

foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.txt stat -top $design_name {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
