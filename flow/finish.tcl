source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flavours.tcl]

read_db $::env(IN)

set block [ord::get_db_block]
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]

# Fill cells carry only their rails. The decaps are left out, since their first metal
# could meet the routed wires. Gaps beside SLVT cells take the SLVT fillers, and gaps beside
# the RVT cells of an ECO the RVT ones.
set fillers [list FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies 1
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} { incr filled }
}
puts "fill cells: $filled"

write_db $::env(OUT)
set def [file join $folder $name.def]
write_def $def

# netlist without the cells that have no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $folder $name.v]

# GDS from the DEF and the kit's cell layouts. KLayout reads the LEF paths of its technology
# file from the DEF's folder, and loses every via of a LEF that it can't find with only a
# warning, so the file is written beside the DEF. The SRAMs have no layout and stay empty.
set layout_tech [file join $folder $name.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $tech_lef {*}$cell_lefs $slow_cell_lef {*}$macro_lefs --reference-dir $folder
set cell_layouts [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds $slow_cell_gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$def -rd in_files=[join $cell_layouts " "] \
  -rd seal_file= -rd out_file=$::env(GDS) -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "gds: $::env(GDS)"

stage_report finish
