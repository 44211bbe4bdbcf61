source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

# Hold repair ahead of detailed routing stopped short (RSZ-0064) with BUFx2 as its only
# cell: run R5 left -35 ps at FF on scan inputs behind late port registers. The global
# route is made again for its estimate, and hold is repaired with the HB delay cells,
# which the platform bars with its *xp* sizes, before the touched nets are routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set report_folder [file dirname $::env(OUT)]

proc route_and_count {label args} {
  global report_folder
  set report [file join $report_folder congestion_$label.rpt]
  file delete $report
  tee -variable route_log [list global_route {*}$args -allow_congestion -verbose -congestion_report_file $report]
  set overflow [count_overflow $route_log $report]
  puts "overflow $label: $overflow"
  if {$overflow > 0} { fail "global routing ($label) overflows by $overflow" }
}

route_and_count first -congestion_iterations 30
estimate_parasitics -global_routing
timing_summary "global route"

free_hold_cells
global_route -start_incremental
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
route_and_count hold -end_incremental
apply_dont_use
global_connect

estimate_parasitics -global_routing
timing_summary "repaired"
report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
check_port_buffers
check_supplies 1
report_cells
lassign [count_cells] cells slvt
if {$slvt > $slvt_share_max * $cells} {
  fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}
write_db $::env(OUT)
stage_report route_hold
