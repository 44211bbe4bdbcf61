source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flavours.tcl]

# The third session of the ECO stage, on the routed and extracted database: threshold
# flavours mend what the route left, since a flavour keeps every pin and wire and the route
# need not run again. Slew misses take faster drivers, hold misses slower cells on their
# paths, and setup misses faster cells on theirs. In A0 the clock buffers in front of port
# registers that arrive too far from the mean take another flavour as well. The parasitics
# are read again after each round, since the timing read between swaps is stale (run B4:
# setup read -2,334 ps after its swaps, +14.8 ps once the parasitics were read again).
read_db $::env(OUT)
read_slow_lef
read_corners
read_slow_liberty
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics

set block [ord::get_db_block]
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]
set revision $::env(REVISION)
if {$revision ni {a0 b0}} { fail "unknown revision $revision" }

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]

set flag [file rootname $::env(OUT)]_route.txt
if {![file exists $flag]} { fail "$flag is missing: the repair session did not end" }
set handle [open $flag]
set route [string trim [read $handle]]
close $handle
set spef [file join $folder ${name}_[expr {$route eq "1" ? "repaired" : "routed"}].spef]
if {![file exists $spef]} { fail "$spef is missing: the routing session did not end" }
proc read_parasitics {} {
  global corners spef
  foreach corner $corners { read_spef -corner $corner $spef }
}
read_parasitics

set frozen {}
if {$revision eq "b0"} { set frozen [freeze_b0] }
set wired_before [routed_nets]
set masters_before [cell_masters]

timing_summary "routed, before mending"
report_electrical "routed, before mending"
report_hold_paths "before mending"

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min] }

for {set round 0} {$round < 3} {incr round} {
  set swaps [swap_slew_drivers]
  puts "mend round $round: $swaps slew drivers or their drivers to SLVT"
  read_parasitics
  if {[worst_setup] < $eco_setup_margin_ps} {
    set setup_swaps [swap_setup_paths $eco_setup_margin_ps $eco_swap_hold_guard_ps 1]
    puts "mend round $round: $setup_swaps cells on setup paths to SLVT"
    incr swaps $setup_swaps
    read_parasitics
  }
  incr swaps [swap_hold_paths $eco_hold_margin_ps $port_hold_gap_ps [expr {$eco_setup_margin_ps + $eco_swap_setup_guard_ps}]]
  read_parasitics
  timing_summary "mend round $round"
  report_electrical "mend round $round"
  if {!$swaps} break
}

# Port registers: the flops that a data port reaches through logic alone, either way. The
# clock, reset, scan and test ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach direction {input output} {
    set front {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} continue
      if {[$bterm getIoType] ne [string toupper $direction]} continue
      if {[$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
    }
    set visited {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master]} {
            if {[regexp {^(DFF|SDF)} $master]} { dict set found [$inst getName] $inst }
            continue
          }
          foreach other [$inst getITerms] {
            if {$direction eq "input" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $found]
}

# Late clock arrivals at SS, in ps, of the flops of clk_core (SRAMs and clock gates apart)
# and of the port registers among them. A port's budget counts from the mean over all flops,
# and no port register may be further from it than a twentieth of the period (sign-off's
# port skew). The late arrival carries the cell and wire derates, which sign-off's port skew
# leaves out: on run E1's database the mean read 431.6 ps late and 403.1 ps at sign-off, so
# distances read about 7% larger here.
proc clock_arrivals {} {
  set all {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} { dict set all [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $time }
  }
  return $all
}

proc port_skew_state {ports} {
  set all [clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / double([dict size $all])}]
  set distances {}
  foreach inst $ports {
    set name [$inst getName]
    if {![dict exists $all $name]} continue
    lappend distances [list $inst [expr {[dict get $all $name] - $mean}]]
  }
  return [list $mean $distances]
}

# The clock buffer that drives a port register whose arrival is more than limit_ps from the
# mean takes the faster flavour when late, the slower when early, in up to three rounds. A
# round is undone if it takes setup or hold at the corners below zero.
proc mend_port_skew {ports limit_ps} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    lassign [port_skew_state $ports] mean distances
    set worst [tcl::mathfunc::max {*}[lmap entry $distances { expr {abs([lindex $entry 1])} }]]
    puts [format "port skew round %d: mean %.1f ps, %d port registers, furthest %.1f ps from the mean, target %.1f ps" \
      $round $mean [llength $distances] $worst $limit_ps]
    foreach entry [lrange [lsort -real -decreasing -index 1 $distances] 0 4] {
      puts [format "port skew round %d: %s %.1f ps" $round [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    set moves {}
    foreach entry $distances {
      lassign $entry inst distance
      if {abs($distance) <= $limit_ps} continue
      set net [[$inst findITerm CLK] getNet]
      set driver [net_driver_inst $net]
      if {$driver eq ""} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} continue
      set way [expr {$distance > 0 ? "faster" : "slower"}]
      if {[dict exists $moves [$driver getName]] && [lindex [dict get $moves [$driver getName]] 1] ne $way} {
        fail "[$driver getName] drives port registers both too early and too late"
      }
      if {$way eq "faster"} {
        set twin [regsub {_R$} [regsub {_L$} $master _SL] _L]
      } else {
        set twin [regsub {_L$} [regsub {_SL$} $master _L] _R]
      }
      if {$twin eq $master || [$db findMaster $twin] eq "NULL"} {
        puts "port skew: [$driver getName] ($master) has no $way flavour"
        continue
      }
      puts [format "port skew: %s at %.1f ps from the mean, its clock buffer %s from %s to %s" \
        [$inst getName] $distance [$driver getName] $master $twin]
      dict set moves [$driver getName] [list $driver $way $master $twin]
    }
    if {![dict size $moves]} break
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    dict for {cell move} $moves {
      lassign $move driver way master twin
      $driver swapMaster [$db findMaster $twin]
    }
    read_parasitics
    set setup [worst_setup]
    set hold [worst_hold]
    if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before)} {
      puts [format "port skew round %d undone: setup %.1f ps, hold %.1f ps" $round $setup $hold]
      dict for {cell move} $moves {
        lassign $move driver way master twin
        $driver swapMaster [$db findMaster $master]
      }
      read_parasitics
      break
    }
    incr swapped [dict size $moves]
  }
  lassign [port_skew_state $ports] mean distances
  set worst [tcl::mathfunc::max {*}[lmap entry $distances { expr {abs([lindex $entry 1])} }]]
  puts [format "port skew: %d clock buffers swapped, furthest port register %.1f ps from the mean %.1f ps" $swapped $worst $mean]
}

if {$revision eq "a0"} {
  # a twentieth of clk_core's period, read 7% larger on late arrivals, less a guard of 3 ps
  # for sign-off's own extraction
  set port_skew_target_ps [expr {1.07 * 1066.6 / 20 - 3}]
  mend_port_skew [port_registers] $port_skew_target_ps
}

report_eco_state "mended" "after mending"
eco_clean $revision $eco_hold_margin_ps $port_hold_gap_ps

set changed [check_flavours_only $masters_before $wired_before $frozen]
puts "eco mend: $changed cells to another flavour, every one of [dict size $wired_before] routed nets keeps its wire"
lassign [count_cells] cells slvt
if {$slvt > $slvt_share_max * $cells} {
  fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}
write_db $::env(OUT)
stage_report eco_mend
