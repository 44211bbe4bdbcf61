source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flavours.tcl]

# The first session of each of B0's ECO passes, before flow/eco.tcl: data nets whose routed
# wire is far slower than their placement says, for the resizer plans its buffers on straight
# wires from placement and leaves such a net alone. In run B5, wire45235/A read 135.4 ps on
# the extraction of A0's final database (run E2) and 35.2 ps on the resizer's estimate; the
# resizer found the miss and changed nothing, and after the whole reroute the pin was at
# 129.6 ps. Its wire runs some 20 um below both of its ends, which are 36 um apart. Each data
# net with a load over B0's limit less the slew margin on the extraction, where the estimate
# from placement reads that load at most 1/detour_ratio of it, gets a repeater at the point
# of its global route farthest from both the driver and that load; the repeater drives the
# loads nearer to it than to the driver. The changed nets lose their wires, and the global
# router draws guides for them, so that flow/eco.tcl and its whole reroute start from this
# database.
read_db $::env(IN)
read_slow_lef
read_corners
read_slow_liberty
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]

# B0's data transition limit (constraints/rxm_b0_flow.sdc) and flow/eco.tcl's margin for B0.
# The first pass starts from A0's final database and aims under the limit by that margin. The
# second starts from the first pass's routed database and acts only on loads over the limit,
# so that it adds nothing where the first pass left no miss.
set b0_data_slew_ps 110
set eco_slew_margin_pct 15
set pass [expr {[info exists ::env(B0_PASS)] ? $::env(B0_PASS) : 1}]
if {$pass ni {1 2}} { fail "B0_PASS is '$pass', not 1 or 2" }
if {$pass == 2} { set eco_slew_margin_pct 0 }
set detour_ratio 1.5
set repeater_master BUFx4f_ASAP7_75t_L
set threshold_ps [expr {$b0_data_slew_ps * (1 - $eco_slew_margin_pct / 100.0)}]

remove_fillers
set frozen [freeze_b0]
set spef $::env(SPEF)
if {![file exists $spef]} { fail "$spef is missing: the extraction session did not end" }
foreach corner $corners { read_spef -corner $corner $spef }
timing_summary "pass $pass start, extracted"
report_electrical "pass $pass start, extracted"

# data nets with a load over the threshold on the extraction, each with its slowest load
set slow {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $threshold_ps} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
  if {![dict exists $slow $net_name] || [lindex [dict get $slow $net_name] 1] < $slew} {
    dict set slow $net_name [list $pin $slew]
  }
}
# the same loads on the resizer's estimate from placement
estimate_parasitics -placement
set detours {}
dict for {net_name entry} $slow {
  lassign $entry pin slew
  set estimate [get_property $pin slew_max]
  if {$estimate eq "" || $slew < $detour_ratio * $estimate} continue
  set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set load [$cell findITerm [get_property $pin lib_pin_name]]
  if {$load eq "NULL"} { fail "no database pin for [get_full_name $pin]" }
  lappend detours [list $net_name [get_full_name $pin] $slew $load $estimate]
}
# ECO_ADD_CELLS=0 keeps the ECO to threshold flavours, so no repeater is added then
if {!([info exists ::env(ECO_ADD_CELLS)] && $::env(ECO_ADD_CELLS) eq "1")} {
  puts "eco detour: [llength $detours] detour nets left, no cells added (ECO_ADD_CELLS is not 1)"
  set detours {}
}
puts [format "detour nets: %d of %d data nets over %.1f ps at SS, at least %.1f times the estimate" \
  [llength $detours] [dict size $slow] $threshold_ps $detour_ratio]

# a pin's place, as the centre of its cell
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# every cell as it stands, to count what the session changed besides its repeaters
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

global_route -start_incremental
set master [lindex [get_lib_cells */$repeater_master] 0]
set made {}
set index 0
foreach entry [lsort -real -decreasing -index 2 $detours] {
  lassign $entry net_name load_name slew slowest estimate
  set db_net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$db_net getBTerms]]} {
    puts "detour net $net_name: driven by a port or by no cell, left to flow/eco.tcl"
    continue
  }
  set from [location $driver]
  set to [location $slowest]
  # the far point of the global route: the guide whose centre is farthest from the nearer
  # of the two ends
  set best ""
  set best_score -1
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set score [expr {min([distance $centre $from], [distance $centre $to])}]
    if {$score > $best_score} {
      set best $centre
      set best_score $score
    }
  }
  if {$best eq ""} {
    set best [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  }
  set moved {}
  foreach iterm $loads {
    if {$iterm eq $slowest || [distance [location $iterm] $best] < [distance [location $iterm] $from]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin for a load of $net_name" }
      lappend moved $pin
    }
  }
  set wire [$db_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set repeater [insert_buffer -buffer_cell $master -load_pins $moved \
    -location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]] \
    -buffer_name b0_detour_$index -net_name b0_detour_net_$index]
  if {$repeater eq "" || $repeater eq "NULL"} { fail "insert_buffer made no repeater on $net_name" }
  set repeater [sta::sta_to_db_inst $repeater]
  lappend made $repeater
  puts [format "detour net %s: %s at %.1f ps, %.1f ps on the estimate; %s at (%.1f, %.1f) drives %d of %d loads" \
    $net_name $load_name $slew $estimate [$repeater getName] \
    [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] [llength $moved] [llength $loads]]
  incr index
}

# only the repeaters are legalised; every other cell is held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $made $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set cell [$inst getName]
  if {![dict exists $before $cell]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {$now ne [dict get $before $cell]} { lappend changed $cell }
}
# Only the repeaters were free to move; make check-eco measures the frozen cells and the
# changed share of the final B0 database against A0's.
puts "eco detour cells: [llength $made] added, [llength $changed] others changed [lrange $changed 0 9]"

tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
puts "overflow detour: [count_overflow $route_log [file join $folder congestion_detour.rpt]]"
write_db $::env(OUT)
stage_report eco_detour
