source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flavours.tcl]

read_db $::env(IN)
read_slow_lef
read_corners
read_slow_liberty
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

set block [ord::get_db_block]
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]

# A0 repairs slew, setup and hold on its routed database. B0 starts from A0's final one,
# and repairs slew and hold under its own constraints with the clock tree, the SRAMs and
# every flop held as they are.
set revision $::env(REVISION)
if {$revision ni {a0 b0}} { fail "unknown revision $revision" }
remove_fillers

# repair targets on extracted parasitics, in ps and percent
set eco_setup_margin_ps 4
set eco_hold_margin_ps 3
set eco_slew_margin_pct 10
# a cell on a setup path takes SLVT only where its hold slack at FF is at least this
set eco_swap_hold_guard_ps 15
# and a cell on a hold path takes a slower flavour only where its setup slack at SS is at
# least this above the setup margin
set eco_swap_setup_guard_ps 20

source [file join [file dirname [info script]] eco_common.tcl]

# parasitics of the routed database, extracted in a session of its own (flow/eco_extract.tcl).
# Placement estimates come first, so that the nets which the repair adds or changes are
# estimated from placement: without them the resizer read those nets with the library's
# wire-load models (EST-0027), which saw no wire, and trial B3's new hold buffers drove long
# wires past the slew limit once routed. The extracted parasitics then replace the estimates
# of every net that the routed database has (a test on run R14's database read the same
# setup WNS, -4.5 ps, as the extraction alone).
estimate_parasitics -placement
set spef [file join $folder ${name}_routed.spef]
if {![file exists $spef]} { fail "$spef is missing: the extraction session did not end" }
foreach corner $corners { read_spef -corner $corner $spef }
timing_summary "routed, extracted"
report_electrical "routed, extracted"
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

source [file join [file dirname [info script]] repair.tcl]

# endpoints short of either hold margin
proc count_hold_short {hold_margin port_gap} {
  set short 0
  set port_short [port_hold_short [expr {$hold_margin + $port_gap}]]
  foreach pin [hold_endpoints] {
    if {[hold_short $pin $hold_margin $port_short]} { incr short }
  }
  puts "hold endpoints from input ports short of [expr {$hold_margin + $port_gap}] ps: [dict size $port_short]"
  return $short
}

# loads over their slew limit at any corner, from the checker's report, each as its database
# net and its instance pin, or "" for a port
proc slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend found [list [$iterm getNet] $iterm]
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "slew report names $name, which is neither a pin nor a port" }
    lappend found [list [$bterm getNet] ""]
  }
  return $found
}

# the cell that drives a net, or "" where a port drives it
proc net_driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Drivers of slew misses in LVT take their SLVT twin, which keeps every pin and wire. Where
# the driver is SLVT already, the cells that drive its inputs take theirs, for a sharper
# input edge.
proc swap_to_fast {inst} {
  global frozen
  if {[$inst isDoNotTouch] || [dict exists $frozen [$inst getName]]} { return 0 }
  if {![regexp {^(.*)_L$} [[$inst getMaster] getName] -> base]} { return 0 }
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  return 1
}

proc swap_slew_drivers {} {
  set swapped 0
  set seen {}
  foreach violator [slew_violators] {
    set inst [net_driver_inst [lindex $violator 0]]
    if {$inst eq "" || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[swap_to_fast $inst]} {
      incr swapped
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && ![dict exists $seen [[$other getInst] getName]]} {
          dict set seen [[$other getInst] getName] 1
          incr swapped [swap_to_fast [$other getInst]]
        }
      }
    }
  }
  return $swapped
}

# A clock wire whose far end misses the slew limit gets a repeater halfway along it.
proc split_clock_wires {clock_nets} {
  set split 0
  set done {}
  foreach violator [slew_violators] {
    lassign $violator db_net load
    if {$db_net eq "NULL" || $load eq ""} continue
    if {[lsearch -exact $clock_nets $db_net] < 0 || [dict exists $done [$db_net getName]]} continue
    dict set done [$db_net getName] 1
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    insert_midway_repeater $driver $load eco_clock_repeater_$split
    incr split
  }
  return $split
}

# Cells on the paths that still miss setup at SS, launching registers among them, take their
# SLVT twin where the hold slack through them at FF is at least hold_guard, in rounds.
# Clock gates, SRAMs and the clock nets' drivers keep theirs.
proc swap_setup_paths {setup_margin hold_guard rounds} {
  global frozen
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The cells are gathered first and swapped after: a swap updates the timing graph, and
    # the points of the paths found before it can no longer be read (a crash in R12's ECO).
    # Likewise a slack query between two paths' points spoils the paths still to be read
    # (R12's next ECO stopped in Path::prevArc), so the pins are read first.
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    set pins {}
    foreach end $ends {
      foreach point [get_property $end points] {
        lappend pins [get_property $point pin]
      }
    }
    set chosen {}
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $chosen [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [dict exists $frozen [$inst getName]]} continue
      if {[regexp {^(ICG|fakeram)} $master]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {![regexp {^(.*)_L$} $master -> base]} continue
      set twin [$db findMaster ${base}_SL]
      if {$twin eq "NULL"} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold < $hold_guard} continue
      dict set chosen [$inst getName] [list $inst $twin]
    }
    dict for {name pair} $chosen {
      lassign $pair inst twin
      $inst swapMaster $twin
    }
    incr swapped [dict size $chosen]
    if {![dict size $chosen]} break
  }
  return $swapped
}

# Hold endpoints short of their margin: cells on the worst hold path take the next slower
# flavour (SLVT to LVT, LVT to RVT), from the endpoint back, where the setup slack through
# them at SS keeps setup_guard, until the endpoint reaches its margin. Registers, clock gates,
# SRAMs, held cells and the clock nets' drivers keep theirs.
proc swap_hold_paths {hold_margin port_gap setup_guard} {
  global frozen
  set db [ord::get_db]
  set swapped 0
  set short 0
  set port_short [port_hold_short [expr {$hold_margin + $port_gap}]]
  set endpoints {}
  foreach pin [hold_endpoints] {
    if {[hold_short $pin $hold_margin $port_short]} { lappend endpoints $pin }
  }
  foreach pin $endpoints {
    incr short
    set target $hold_margin
    if {[dict exists $port_short [get_full_name $pin]]} { set target [expr {$hold_margin + $port_gap}] }
    set ends [find_timing_paths -to $pin -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    # the path's cells, gathered before any swap, from the endpoint back
    set cells {}
    foreach point [lreverse [get_property [lindex $ends 0] points]] {
      set out [get_property $point pin]
      if {[get_property $out direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $out]
      if {$cell eq ""} continue
      lappend cells [list [sta::sta_to_db_inst $cell] [get_full_name $out]]
    }
    foreach entry $cells {
      lassign $entry inst out_name
      if {[get_property $pin slack_min] >= $target} break
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [dict exists $frozen [$inst getName]]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master]} continue
      set out [get_pins $out_name]
      set net [[sta::sta_to_db_pin $out] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[regexp {^(.*)_SL$} $master -> base]} {
        set slower ${base}_L
      } elseif {[regexp {^(.*)_L$} $master -> base]} {
        set slower ${base}_R
      } else {
        continue
      }
      set twin [$db findMaster $slower]
      if {$twin eq "NULL"} continue
      set setup [get_property $out slack_max]
      if {$setup eq "" || $setup < $setup_guard} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco flavours: $short hold endpoints short, $swapped cells on their paths to a slower flavour"
  return $swapped
}

# every cell as it stands, to find what the repair adds, resizes or moves
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# the same cell in another threshold flavour keeps its pins, and its wires
proc same_footprint {first second} {
  expr {[regsub {_(R|L|SL)$} $first ""] eq [regsub {_(R|L|SL)$} $second ""]}
}

# repair_timing is not used for the flavours. In run R11 its vt_swap sequence also moved 16
# cells to another size (BUFx5 to BUFx12f, HB4xp67 to BUFx4), and 610 nets of the cells that
# it touched lost their wires, which the stage's own timing did not show and sign-off's
# parasitics check did. A plain swap of the master keeps every wire.
proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { dict set nets [$net getName] 1 }
  }
  return $nets
}

# cells and nets of the clock trees, from the clock ports down to the sinks
proc clock_network {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  set front [list [$block findNet clk_core] [$block findNet clk_reg]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return [list [dict values $cells] [dict values $nets]]
}

# B0 holds the clock buffers and clock nets with dont_touch. Registers, clock gates and SRAMs
# are not held so, since dont_touch bars a delay cell in front of their data pins (RSZ-3006
# in the first B0 trial, on R2's database). No new size can reach them: the dont-use list
# bars every scan flop and clock gate, and an SRAM has no other size. Every cell that the
# repair neither adds nor resizes is locked during legalisation, and the stage fails below
# if any of them has changed all the same.
set frozen {}
if {$revision eq "b0"} {
  lassign [clock_network] clock_cells clock_nets
  foreach cell [all_registers -cells] {
    dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      dict set frozen [$inst getName] 1
    }
  }
  set held 0
  foreach inst $clock_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
  }
  foreach net $clock_nets { $net setDoNotTouch 1 }
  puts "frozen: [dict size $frozen] SRAMs, registers and clock gates; held: $held clock buffers, [llength $clock_nets] clock nets"
}
report_hold_paths "before the repair"

# A full detailed route of this block takes over an hour and 44 GB, so the repair starts
# with what needs no routing: threshold flavours, which keep every pin and wire. Cells are
# added or resized only for what the flavours leave.
proc eco_clean {revision hold_margin port_gap} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  set hold_short [count_hold_short $hold_margin $port_gap]
  puts [format "eco state: setup WNS %.1f ps, %d hold endpoints short of their margin, %d slew, %d capacitance" \
    $setup_wns $hold_short $slew_count $cap_count]
  expr {$hold_short == 0 && $slew_count == 0 && $cap_count == 0 && $setup_wns >= 0}
}

set before [snapshot]
set wired_before [routed_nets]
set clean [eco_clean $revision $eco_hold_margin_ps $port_hold_gap_ps]
set route 0

# The router loads the whole block for an ECO, and rerouted all of it in iteration 0: in
# run R10 it was killed at 46 and at 49 GB of the machine's 47 GB, 20% into that iteration,
# with 8 threads and with 4. Cells are therefore added, and nets routed again, only with
# ECO_ADD_CELLS=1. Otherwise the repair changes threshold flavours alone, which keep every
# pin and wire, and what they leave is reported and left to sign-off.
set add_cells [expr {[info exists ::env(ECO_ADD_CELLS)] && $::env(ECO_ADD_CELLS) eq "1"}]
# With the existing wires loaded the router's first iteration grows about 1.4 times as fast
# as in a route from scratch (trial B3: 33 GB at 20%), since it keeps every worker of a chunk
# of the block until the chunk ends. ECO_REROUTE=all therefore takes the wires off every
# signal net, B0's held clock nets apart, and keeps the guides, so that flow/eco_route.tcl
# routes the block as the route stage does (45.4 GB at most in run R13).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "touched"}]
if {$reroute ni {touched all}} { fail "ECO_REROUTE is '$reroute', not touched or all" }
# The flavour swaps come first in either case, and cells are added only for what they leave.
if {!$clean} {
  for {set round 0} {$round < 3} {incr round} {
    set swaps [swap_slew_drivers]
    puts "eco flavours: $swaps slew drivers or their drivers to SLVT"
    if {!$swaps} break
  }
  # B0 must still meet setup at SS, so both revisions mend it
  puts "eco flavours: [swap_setup_paths $eco_setup_margin_ps $eco_swap_hold_guard_ps 8] cells on setup paths to SLVT"
  swap_hold_paths $eco_hold_margin_ps $port_hold_gap_ps [expr {$eco_setup_margin_ps + $eco_swap_setup_guard_ps}]
  timing_summary "flavours swapped"
  report_checks -scenes ss -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  set clean [eco_clean $revision $eco_hold_margin_ps $port_hold_gap_ps]
  if {!$clean && !$add_cells} {
    puts "eco: misses left after the flavour swaps, no cells added (ECO_ADD_CELLS is not 1)"
    report_check_types -max_slew -max_capacitance -violators
    report_hold_paths "left"
  }
}
if {!$clean && $add_cells} {
  set route 1
  # The flavour swaps went through the database, which leaves their nets' parasitics marked
  # stale, and the resizer then refused to start (EST-0104). The swaps keep every pin and
  # wire, so the estimates and the extracted parasitics are simply read again.
  estimate_parasitics -placement
  foreach corner $corners { read_spef -corner $corner $spef }
  timing_summary "parasitics read again"
  global_route -start_incremental
  # Clock nets are A0's alone to change, and repair_design leaves them to split_clock_wires.
  # Pin swaps and buffer removal rewire cells in place, which the comparison below would
  # not see, so both are left out.
  if {$revision eq "a0"} {
    lassign [clock_network] clock_cells clock_nets
    puts "clock repeaters: [split_clock_wires $clock_nets]"
  }
  repair_design -slew_margin $eco_slew_margin_pct
  timing_summary "slew repaired"
  # In B0 the frozen cells cannot change here: clock buffers are held, and the dont-use
  # list leaves registers, clock gates and SRAMs no other size (trial B3: setup -7.2 ps
  # after the slew repair without this, -5.6 ps with it).
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_buffer_removal
  free_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_buffer_removal
  mend_hold $eco_hold_margin_ps $eco_setup_margin_ps $port_hold_gap_ps eco
  # the hold cells drive wires of their own, which a second pass keeps under the slew limit
  timing_summary "hold repaired"
  report_electrical "hold repaired"
  repair_design -slew_margin $eco_slew_margin_pct
  timing_summary "repaired"
  report_electrical "repaired"
  eco_clean $revision $eco_hold_margin_ps $port_hold_gap_ps

  # Only added and resized cells are legalised; every other cell is held in place.
  set held {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $before $cell]} continue
    set master [lindex [dict get $before $cell] 0]
    if {![same_footprint $master [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose
}

# nets of every added, resized or moved cell lose their wires and are routed again; a
# flavour swap keeps its pins, and its nets keep their wires
set added 0
set resized 0
set moved 0
set vt_swapped 0
set touched {}
set frozen_changed {}
foreach inst [$block getInsts] {
  set cell [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {![dict exists $before $cell]} {
    incr added
  } else {
    set then [dict get $before $cell]
    if {$then eq $now} continue
    if {[dict exists $frozen $cell]} { lappend frozen_changed "$cell ($then to $now)" }
    if {[lrange $then 1 end] ne [lrange $now 1 end]} {
      incr moved
    } elseif {[same_footprint [lindex $then 0] [lindex $now 0]]} {
      incr vt_swapped
      continue
    } else {
      incr resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set removed 0
dict for {cell record} $before {
  if {[$block findInst $cell] eq "NULL"} { incr removed }
}
puts "eco cells: $added added, $resized resized, $vt_swapped flavour swaps, $moved moved, $removed removed"
if {$removed} { fail "the repair removed $removed cells, whose nets the reroute would not see" }
if {!$route && $added + $resized + $moved > 0} {
  fail "a repair without routing added, resized or moved [expr {$added + $resized + $moved}] cells"
}
if {!$route} {
  set lost {}
  set wired_after [routed_nets]
  dict for {net_name flag} $wired_before {
    if {![dict exists $wired_after $net_name]} { lappend lost $net_name }
  }
  if {[llength $lost]} { fail "[llength $lost] nets lost their wires in a repair without routing: [lrange $lost 0 9]" }
  puts "eco wires: every one of [dict size $wired_before] routed nets keeps its wire"
}
if {[llength $frozen_changed]} {
  fail "the repair changed [llength $frozen_changed] frozen cells: [lrange $frozen_changed 0 9]"
}

if {$route} {
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco nets: [dict size $touched] to route again"
  if {$reroute eq "all"} {
    # The clock nets that the repair left alone keep their wires in either revision, so
    # that the tree's arrivals, and the port budgets that follow them, stay as signed off.
    lassign [clock_network] clock_cells clock_nets
    set clock_kept {}
    foreach net $clock_nets { dict set clock_kept [$net getName] 1 }
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      if {[dict exists $clock_kept [$net getName]] || ($revision eq "b0" && [$net isDoNotTouch])} {
        incr kept
        continue
      }
      odb::dbWire_destroy $wire
      incr cleared
    }
    puts "eco nets: every other wire taken off as well ($cleared nets), $kept untouched clock nets keep theirs"
  }
  tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
  puts "overflow eco: [count_overflow $route_log [file join $folder congestion_eco.rpt]]"
}

# The router of an ECO loads the whole block, and beside this session's timing data and
# parasitics it ran out of the machine's 47 GB in run R10 (killed at 46 GB). The repaired
# database is therefore written with its new guides, and flow/eco_route.tcl routes it in a
# session of its own, extracts it again and reports.
set handle [open [file rootname $::env(OUT)]_route.txt w]
puts $handle $route
close $handle
write_db [file rootname $::env(OUT)]_repaired.odb
stage_report eco_repair
