source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] flavours.tcl]

# The second session of the ECO stage: the nets that flow/eco.tcl touched are routed with
# the router alone in memory, and the database is extracted again and reported.
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]
set flag [file rootname $::env(OUT)]_route.txt
if {![file exists $flag]} { fail "$flag is missing: the repair session did not end" }
set handle [open $flag]
set route [string trim [read $handle]]
close $handle
if {$route ni {0 1}} { fail "$flag holds '$route', not 0 or 1" }

read_db [file rootname $::env(OUT)]_repaired.odb
set markers 0
if {$route} {
  set drc_report [file join $folder drc.rpt]
  file delete $drc_report
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed -verbose]} { fail "nets are left unrouted" }
  puts "routed: every net"
  set markers [count_drc_markers $drc_report]
  puts "drc violations: $markers"
}

# The extractor below puts every wire in order, which spoils the GDS (flow/eco_extract.tcl),
# so the database is written as it stands now and takes its name once the checks pass.
set written [file rootname $::env(OUT)]_written.odb
write_db $written

read_corners
read_slow_liberty
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
set_via_resistances
define_process_corner -ext_model_index 0 X
if {$route} {
  extract repaired
} else {
  # nothing was changed, so the parasitics of the repair session stand
  set spef [file join $folder ${name}_routed.spef]
  if {![file exists $spef]} { fail "$spef is missing" }
  foreach corner $corners { read_spef -corner $corner $spef }
}
report_eco_state "repaired, extracted" "after the repair"
report_sram_advances "rerouted"

check_port_buffers
check_supplies 1
report_cells
lassign [count_cells] cells slvt
if {$slvt > $slvt_share_max * $cells} {
  fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}
file rename -force $written $::env(OUT)
if {$markers} { fail "$markers DRC markers after the ECO route" }
stage_report eco
