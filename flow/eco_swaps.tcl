# Threshold-flavour swaps and the checks around them, shared by the ECO's repair session
# (flow/eco.tcl) and its mending session after the route (flow/eco_mend.tcl). Flavour swaps
# keep every pin and wire. Both sessions read flow/repair.tcl first and set frozen.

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

# every cell's master, by cell name
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# The guard of a session that may change threshold flavours and nothing else: against the
# masters and the routed nets taken before it, no cell is added or removed, a cell's master
# changes only to another flavour of itself and never on a frozen cell, and every routed net
# keeps its wire. Returns the count of cells changed. tests/cases/mend_spoil.tcl shows it
# failing on each kind of fault.
proc check_flavours_only {masters_before wired_before frozen} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $masters_before $cell]} { fail "the session added $cell" }
    set then [dict get $masters_before $cell]
    set now [[$inst getMaster] getName]
    if {$then eq $now} continue
    if {[regsub {_(R|L|SL)$} $then ""] ne [regsub {_(R|L|SL)$} $now ""]} { fail "$cell changed from $then to $now" }
    if {[dict exists $frozen $cell]} { fail "the session changed frozen cell $cell" }
    incr changed
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} { fail "the session removed cells" }
  set lost {}
  set wired_after [routed_nets]
  dict for {net_name flag} $wired_before {
    if {![dict exists $wired_after $net_name]} { lappend lost $net_name }
  }
  if {[llength $lost]} { fail "[llength $lost] nets lost their wires: [lrange $lost 0 9]" }
  return $changed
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
proc freeze_b0 {} {
  set block [ord::get_db_block]
  set frozen {}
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
  return $frozen
}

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
