source [file join [file dirname [info script]] common.tcl]

read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net, still without loads
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en port" }
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# each plain flop becomes the scan flop of the same drive under the same name, since the
# scan_replace command crashes on this kit and equivalence matches registers by name
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_swap $master_name]} {
    if {[string match DFF* $master_name]} { lappend left "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_swap $master_name]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

global_connect
puts "scan flops: $swapped"
report_cells
write_db $::env(OUT)
stage_report scan_replace
