# Settings and procedures shared by the ECO's repair session (flow/eco.tcl), its routing
# session (flow/eco_route.tcl) and its mending session (flow/eco_mend.tcl). Each sets folder
# and name from OUT.

# repair targets on extracted parasitics, in ps and percent
set eco_setup_margin_ps 4
set eco_hold_margin_ps 3
set eco_slew_margin_pct 10
# B0 may not change a clock net, so A0 holds every clock pin to the specification's 90 ps on
# clock nets less the slew margin above, which leaves room for the reroute of the wires around
# the clock nets.
set eco_clock_wire_slew_ps [expr {90.0 * (100 - $eco_slew_margin_pct) / 100}]
# a cell on a setup path takes SLVT only where its hold slack at FF is at least this
set eco_swap_hold_guard_ps 15
# and a cell on a hold path takes a slower flavour only where its setup slack at SS is at
# least this above the setup margin
set eco_swap_setup_guard_ps 20

# Every SRAM must stay at least 60 ps ahead of the mean register arrival at FF, the
# specification's clock advance, on the parasitics that this session reads.
set sram_advance_min_ps 60

# every SRAM's advance at FF, printed, and those short of it as a list
proc report_sram_advances {label} {
  global sram_advance_min_ps
  sta::worst_slack_cmd max
  set short {}
  dict for {sram advance} [sram_clock_advances ff] {
    puts [format "sram advance %s: %s %.1f ps at ff" $label $sram $advance]
    if {$advance < $sram_advance_min_ps} { lappend short [format "%s %.1f ps" $sram $advance] }
  }
  return $short
}

# the nets from each SRAM clock pin back to the clock port, each with the SRAMs below it
proc sram_clock_paths {} {
  set paths {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
      dict lappend paths [$net getName] [$inst getName]
      set driver [net_driver_inst $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $paths
}

# The kit has one set of extraction rules, so one extraction serves both corners. Cut
# layers take the kit's via resistances, which its technology LEF lacks.
proc set_via_resistances {} {
  global platform_dir
  set handle [open $platform_dir/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $handle
}

proc extract {label} {
  global platform_dir corners folder name
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $folder ${name}_$label.spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# violations at SS (slew, capacitance) in counts
proc report_electrical {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "electrical $label: $slew slew and $cap capacitance violations"
}

# Hold endpoints at the registers and SRAM inputs: the count under 0 ps, and the worst with
# their start and setup slack, since hold fixes spend the setup slack of the same path.
proc report_hold_paths {label} {
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  set failing {}
  foreach pin [concat [all_registers -data_pins] $sram_inputs] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < 0} { lappend failing [list $pin $hold] }
  }
  puts "hold $label: [llength $failing] endpoints under 0 ps"
  foreach entry [lrange [lsort -real -index 1 $failing] 0 19] {
    lassign $entry pin hold
    tee -variable path -quiet [list report_checks -to $pin -path_delay min -format short]
    regexp {Startpoint: (\S+)} $path -> start
    puts [format "hold %s: %8.1f ps hold, %8.1f ps setup, %s to %s" $label $hold \
      [get_property $pin slack_max] $start [get_full_name $pin]]
  }
}

# timing, electrical misses and the worst paths of both checks, after a session's work
proc report_eco_state {label hold_label} {
  timing_summary $label
  report_electrical $label
  report_hold_paths $hold_label
  report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
