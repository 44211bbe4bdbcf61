yosys -import
source [file join [file dirname [info script]] config.tcl]

set out $::env(OUT)
set top $::env(TOP)
set reports $::env(REPORTS)
file mkdir $reports

# libraries and macros as black boxes
set map_libs [concat [cell_libs SS $vt_main] [cell_libs SS $vt_fast]]
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
# every array is flops, the SRAMs are macros
set slang_args [list --top $top]
foreach dir $::env(RTL_INCDIRS) { lappend slang_args -I $dir }
foreach param $::env(RTL_PARAMS) { lappend slang_args -G $param }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# assertions are for simulation
chformal -remove

# arrays become flops word by word, as written, before any memory pass can reshape them
yosys proc
flatten
memory_collect
memory_map

# generic synthesis, flat, with state machines kept as written
synth -top $top -flatten -nofsm -run :fine
synth -top $top -nofsm -run fine: -noabc
opt -purge

# keep register names from the rtl
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt_main}_SS_nldm_220123.lib {*}$dont_use_args
opt

# logic, mapped for delay at the ss corner
setundef -zero
set constr [file join $reports abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
abc -script [file join [file dirname [info script]] abc_speed.script] {*}$lib_args {*}$dont_use_args \
  -constr $constr -D $clock_period_ps

# netlist clean-up
splitnets
opt_clean -purge
# one tie cell for each constant bit, since one tie for the whole block gave a net
# across the core with 4.5 ns of slew after the clock tree
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

set stat_args $lib_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o [file join $reports synth_stat.txt] stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out
