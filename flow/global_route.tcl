source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

# Signals take M2 to M7 and clocks M4 up, since M8 and M9 belong to the top. Clock nets keep
# the default width: the kit's width tables allow 0.024 um and then 0.12 um on M4 and M5,
# and a rule of twice the width left run R9's detailed route with some 200 Rect Only markers
# after 21 iterations.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Runs R11 and R13 put a repeater halfway along each SRAM tap wire longer than 120 um by an
# L. In R13 it took the slew miss of u_match.u_tag1's tap wire away and, after routing, put
# that SRAM 68.2 ps ahead of the registers at FF (R10: 19.0 ps). But this stage's estimate
# then clocked it late (368.1 ps at SS, the latest of the twelve), setup before repair fell
# from -90.9 to -151.1 ps, and with the last slew pass at 70% (below) the routed setup fell
# from R10's -4.5 to -37.6 ps. R13 does not tell the two changes' costs apart, so both are
# taken out: the stage is again R10's, whose routed database the ECO took to sign-off with
# only slew open (T13).
detailed_placement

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
# Run R8 lost 9.8 ps of setup between this repair and the end of the stage, where the moved
# cells are legalised and routed again, and 24.4 ps more between the stage and extraction of
# the routed database. Setup is therefore repaired to 40 ps here, while hold repair keeps
# the common setup margin as its guard.
set groute_setup_margin_ps 40
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
reroute_moved design
estimate_parasitics -global_routing
free_hold_cells
repair_timing -setup -setup_margin $groute_setup_margin_ps
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
# Run R11 gave the input-port endpoints 8 ps more hold margin here, with a delay cell where
# the setup slack was at least 76 ps (mend_hold of flow/repair.tcl). The 80 HB4xp67 cells
# took 80 ps each at SS and left those paths at -21.5 ps. The ECO stage now takes port paths
# to their margin by slower threshold flavours, which cost far less setup.
reroute_moved timing

# Run R8 ended this stage with 252 pins over the slew limit, most behind hold repair's delay
# cells, and signed off with 271. Slew is therefore repaired once more after timing.
# R11 and R13 repaired to 70% of the limit here: 1,073 buffers in 602 nets, setup from
# +5.6 ps after its setup repair to -11.5 ps at this stage and -37.6 ps after routing, against
# -4.5 ps in R10, while the routed extraction still found 14 pins over the limit (R10: 22).
# The pass is back at the margin of the first slew repair, and the ECO stage takes the rest.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
reroute_moved slew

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
