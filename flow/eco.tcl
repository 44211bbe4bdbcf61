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

source [file join [file dirname [info script]] eco_common.tcl]
# B0's repair aims further under its 110 ps limit: the whole reroute drew untouched data nets
# longer than the repair's estimate, and run B4 ended with 82 slew misses after the route
# where the repair had left 46.
if {$revision eq "b0"} { set eco_slew_margin_pct 15 }
# each revision's data transition limit, as its flow constraints set it
set eco_data_slew_ps [expr {$revision eq "b0" ? 110 : 150}]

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

source [file join [file dirname [info script]] eco_swaps.tcl]

# Clock nets with a load slower than limit_ps at any corner, each as its net, its slowest
# load, the slew and the count of its loads, the slowest first.
proc slow_clock_loads {clock_nets limit_ps} {
  set found {}
  foreach db_net $clock_nets {
    set worst ""
    set worst_slew $limit_ps
    set count 0
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr count
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst $iterm
        set worst_slew $slew
      }
    }
    if {$worst ne ""} { lappend found [list $db_net $worst $worst_slew $count] }
  }
  return [lsort -real -decreasing -index 2 $found]
}

# Port nets are held (flow/checks.tcl), so repair_design leaves them alone, and a port whose
# own buffer stands far from its pin drives that whole wire with the SDC's driving cell, or
# with the set load behind a long wire. In run R16 global placement had put the buffer of the
# input cmd_data[2] (wire17213) 97 um from its pin, and the pin of that buffer read 283 ps
# at SS after the route. A port net with a pin over limit_ps gets a relay of its port
# buffer's size at the port's pin, which then drives the long wire; the net stays held.
proc port_net_slew {bterm} {
  set worst 0.0
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [sta::find_pin [$bterm getName]] }
  foreach pin $pins {
    if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin on the net of port [$bterm getName]" }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc relay_port_nets {limit_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set relays 0
  foreach bterm [switching_ports] {
    set slew [port_net_slew $bterm]
    if {$slew <= $limit_ps} continue
    set buffer [port_buffer_of $bterm]
    if {$buffer eq ""} { fail "port [$bterm getName] reads $slew ps and has no buffer of its own" }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [$bterm getNet]
    $net setDoNotTouch 0
    set made [insert_buffer -buffer_cell [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] \
      -net [$net getName] -location [list $x $y] -buffer_name eco_port_relay_$relays]
    if {$made eq "" || $made eq "NULL"} { fail "insert_buffer made no relay on port [$bterm getName]" }
    [$bterm getNet] setDoNotTouch 1
    puts [format "port relay %s on %s at (%.1f, %.1f): %.1f to %.1f ps, its buffer %s" [get_full_name $made] \
      [$bterm getName] $x $y $slew [port_net_slew $bterm] [$buffer getName]]
    incr relays
  }
  return $relays
}

# Clock buffer sizes, weakest first. A size between two of them steps to the next one above.
set clock_buffer_sizes {BUFx2 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}

# The driver of a clock net with a load over limit_ps takes the next size up in its own
# flavour, and the slew is read again before the next step, so that no branch gets a stronger
# driver, and arrives earlier against the rest of its level, than it needs. The steps keep
# every wire, and the nets keep their extracted parasitics. A step on an SRAM's clock path
# is undone where it leaves an SRAM under the specification's advance and lower than before,
# since a larger buffer also loads the stage in front of it.
proc size_clock_drivers {limit_ps} {
  global clock_buffer_sizes sram_advance_min_ps
  set sram_paths [sram_clock_paths]
  set refused {}
  set stepped 0
  for {set round 0} {$round < 2 * [llength $clock_buffer_sizes]} {incr round} {
    lassign [clock_network] clock_cells clock_nets
    set changed 0
    foreach entry [slow_clock_loads $clock_nets $limit_ps] {
      lassign $entry net load slew count
      set driver [net_driver_inst $net]
      if {$driver eq "" || [$driver isDoNotTouch] || [dict exists $refused [$net getName]]} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
      set next ""
      foreach size $clock_buffer_sizes {
        regexp {x(\d+)} $size -> strength
        if {$strength > $drive} {
          set next [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
          break
        }
      }
      if {$next eq "" || $next eq "NULL"} continue
      set sram_path [dict exists $sram_paths [$net getName]]
      if {$sram_path} {
        sta::worst_slack_cmd max
        set before [sram_clock_advances ff]
      }
      $driver swapMaster $next
      if {$sram_path} {
        sta::worst_slack_cmd max
        set lost ""
        dict for {sram advance} [sram_clock_advances ff] {
          if {$advance < $sram_advance_min_ps && $advance < [dict get $before $sram]} {
            set lost [format "%s from %.1f to %.1f ps" $sram [dict get $before $sram] $advance]
          }
        }
        if {$lost ne ""} {
          $driver swapMaster [[ord::get_db] findMaster $master]
          dict set refused [$net getName] 1
          puts "clock driver [$driver getName] on [$net getName]: kept at $master, since [$next getName] took $lost at ff"
          continue
        }
      }
      set after [lindex [slow_clock_loads [list $net] 0] 0 2]
      puts [format "clock driver %s on %s: %s to %s, %.1f to %.1f ps at %s/%s, %d loads" [$driver getName] \
        [$net getName] $master [$next getName] $slew $after [[$load getInst] getName] [[$load getMTerm] getName] $count]
      incr stepped
      incr changed
    }
    if {!$changed} break
  }
  return $stepped
}

# A clock net that the largest size leaves over limit_ps gets a relay of that size halfway
# along its wire toward the slowest load, and only the loads over the limit move to it: a
# repeater in front of a whole branch delays every load, and a trial on run R14's database
# that did so on four branches lost setup to -47.8 ps.
# No relay goes on an SRAM's clock path. Its new wires are read from placement until the
# route, and in run R16 the relay on sram_clock_tap_4_clk left u_tag0 59.4 ps ahead at FF
# on that reading and 35.9 ps once routed. Such a net is reported instead, and the session
# fails where it stays over the specification's 90 ps.
proc relay_clock_loads {limit_ps} {
  set sram_paths [sram_clock_paths]
  lassign [clock_network] clock_cells clock_nets
  set relays 0
  set unmended {}
  foreach entry [slow_clock_loads $clock_nets $limit_ps] {
    lassign $entry net load slew count
    set driver [net_driver_inst $net]
    if {[dict exists $sram_paths [$net getName]]} {
      puts [format "clock relay: none on %s, the clock path of %s, left at %.1f ps at %s/%s" [$net getName] \
        [join [lsort -unique [dict get $sram_paths [$net getName]]] ", "] $slew [[$load getInst] getName] [[$load getMTerm] getName]]
      if {$slew > 90.0} { lappend unmended [format "%s %.1f ps" [$net getName] $slew] }
      continue
    }
    if {$driver eq "" || [$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads [list $load]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $load} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $limit_ps} { lappend loads $iterm }
    }
    set relay [insert_midway_repeater [$driver findITerm Y] $loads eco_clock_relay_$relays]
    set after [lindex [slow_clock_loads [list $net [[$relay findITerm Y] getNet]] 0] 0 2]
    puts [format "clock relay %s on %s: %d of %d loads, %.1f to %.1f ps at %s/%s" [$relay getName] [$net getName] \
      [llength $loads] $count $slew $after [[$load getInst] getName] [[$load getMTerm] getName]]
    incr relays
  }
  if {[llength $unmended]} {
    fail "clock nets on SRAM clock paths left over 90 ps, which take no relay and which no larger driver mended without losing SRAM advance: [join $unmended {, }]"
  }
  return $relays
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

set frozen {}
if {$revision eq "b0"} { set frozen [freeze_b0] }
report_hold_paths "before the repair"

set before [snapshot]
set wired_before [routed_nets]
set clean [eco_clean $revision $eco_hold_margin_ps $port_hold_gap_ps]
if {$revision eq "a0"} {
  report_sram_advances "routed"
  lassign [clock_network] clock_cells clock_nets
  set slow_clocks [slow_clock_loads $clock_nets $eco_clock_wire_slew_ps]
  puts "eco state: [llength $slow_clocks] clock nets with a load over $eco_clock_wire_slew_ps ps"
  if {[llength $slow_clocks]} { set clean 0 }
}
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
  global_route -start_incremental
  # Clock nets are A0's alone to change, and repair_design leaves them alone.
  if {$revision eq "a0"} {
    puts "clock drivers sized up: [size_clock_drivers $eco_clock_wire_slew_ps]"
  }
  # The flavour swaps and the clock drivers' steps went through the database, which leaves
  # their nets' parasitics marked stale, and the resizer then refused to start (EST-0104).
  # They keep every wire, so the estimates and the extracted parasitics are simply read again.
  estimate_parasitics -placement
  foreach corner $corners { read_spef -corner $corner $spef }
  timing_summary "parasitics read again"
  if {$revision eq "a0"} {
    puts "clock relays: [relay_clock_loads $eco_clock_wire_slew_ps]"
    set short [report_sram_advances "clock step"]
    if {[llength $short]} { fail "the clock step left SRAMs under $sram_advance_min_ps ps ahead at ff: [join $short {, }]" }
  }
  puts "port relays: [relay_port_nets [expr {$eco_data_slew_ps * (100 - $eco_slew_margin_pct) / 100.0}]]"
  # Pin swaps and buffer removal rewire cells in place, which the comparison below would
  # not see, so both are left out.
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
  if {$revision eq "a0"} {
    lassign [clock_network] clock_cells clock_nets
    puts "eco state: [llength [slow_clock_loads $clock_nets $eco_clock_wire_slew_ps]] clock nets with a load over $eco_clock_wire_slew_ps ps after the repair"
  }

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
  lassign [clock_network] clock_cells clock_nets
  set clock_changed 0
  foreach net $clock_nets {
    if {[dict exists $touched [$net getName]]} { incr clock_changed }
  }
  puts "eco nets: [dict size $touched] to route again, $clock_changed of them clock nets"
  if {$reroute eq "all"} {
    # The clock nets that the repair left alone keep their wires in either revision, so
    # that the tree's arrivals, and the port budgets that follow them, stay as signed off.
    # Run E1's sign-off found one M3 corner-spacing marker between such a kept clock wire
    # and a new signal wire, which the router had not reported; run B4, which kept B0's held
    # clock wires the same way, had none (listed as a weakness).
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

if {$revision eq "a0"} {
  set short [report_sram_advances "repaired"]
  if {[llength $short]} { fail "SRAMs under $sram_advance_min_ps ps ahead at ff after the repair: [join $short {, }]" }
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
