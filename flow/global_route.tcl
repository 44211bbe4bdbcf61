source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

# signals on M2 to M7 and clocks from M4 up; M8 and M9 belong to the top
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set report_folder [file dirname $::env(OUT)]

# The router stops on overflow unless told otherwise. It is allowed here, so that the
# database of a congested run is kept for its map, and the stage fails after the count.
proc route_and_count {label args} {
  global report_folder
  set report [file join $report_folder congestion_$label.rpt]
  file delete $report
  tee -variable route_log [list global_route {*}$args -allow_congestion -verbose -congestion_report_file $report]
  set overflow [count_overflow $route_log $report]
  puts "overflow $label: $overflow"
  if {$overflow > 0} {
    write_db [file rootname $::env(OUT)]_congested.odb
    fail "global routing ($label) overflows by $overflow"
  }
}

proc reroute_moved {label} {
  global_route -start_incremental
  detailed_placement
  route_and_count $label -end_incremental
}

route_and_count first -congestion_iterations 30

estimate_parasitics -global_routing
timing_summary "global route"

# slew and capacitance, then setup at SS and hold at FF, on the routed estimate
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
reroute_moved design
estimate_parasitics -global_routing
free_hold_cells
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
reroute_moved timing

# The kit's LEF has no antenna rules, so a violation here would mean a changed kit. It has
# no diode cell either, which leaves jumpers to the repair.
set antennas [check_antennas]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only -iterations 5
  reroute_moved antennas
  set antennas [check_antennas]
  puts "antenna violations after repair: $antennas"
}

# repair buffers reach the rails only through the global connection rules
global_connect

estimate_parasitics -global_routing
timing_summary "repaired"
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
stage_report global_route
