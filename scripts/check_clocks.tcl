source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow flavours.tcl]

source [file join [file dirname [info script]] results.tcl]

# a figure without a target at this corner
proc note {message} {
  puts "note  $message"
}

# anything that stops the measurement fails the check
proc abandon {message} {
  puts "FAIL  $message"
  puts "check_clocks: could not run"
  exit 1
}

set corner $::env(CORNER)
if {$corner ni $corners} { abandon "corner '$corner' is none of $corners" }
if {![file exists $::env(CLOCK_DB)]} { abandon "no database $::env(CLOCK_DB)" }

# one corner in this session, so every arrival is that corner's
suppress_message STA 1212
read_db $::env(CLOCK_DB)
foreach lib [concat [cell_libs $corner_lib($corner) $vt_main] [cell_libs $corner_lib($corner) $vt_fast] $macro_libs] {
  read_liberty $lib
}
read_slow_liberty $corner_lib($corner)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# extracted wires once the design is routed, estimated ones before
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} { abandon "no clk_core net" }
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "check_clocks: [file tail $::env(CLOCK_DB)] at $corner, parasitics $parasitics"

# The arrival is taken midway between the early and the late one, which removes the
# timing derates of the constraints. A pin that the clock does not reach reads 0, so
# the clock is looked for first.
proc arrival {pin clock} {
  set names [lmap reaching [get_property $pin clocks] { get_name $reaching }]
  if {$clock ni $names} { return "" }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
  if {abs($late) > 1e6 || abs($early) > 1e6} { return "" }
  return [expr {($late + $early) / 2.0}]
}

# the tree must be built: a clock net that drives every flop directly has no buffer
set tree_cells 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr tree_cells }
}
result [expr {$tree_cells > 0}] "clk_core drives a buffered tree ($tree_cells buffers on the root net)"

# register leaves of each clock, without clock gates and SRAMs
proc register_leaves {args} {
  set pins {}
  foreach pin [all_registers {*}$args -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match fakeram* $cell] && ![string match ICG* $cell]} { lappend pins $pin }
  }
  return $pins
}
set register_mean [dict create]
set clocked 0
foreach clock {clk_core clk_reg} {
  set times {}
  set missing 0
  foreach pin [register_leaves -clock $clock] {
    set time [arrival $pin $clock]
    if {$time eq ""} { incr missing; continue }
    lappend times $time
  }
  if {$missing || [llength $times] == 0} {
    abandon "$clock: [llength $times] register leaves with an arrival, $missing without"
  }
  set count [llength $times]
  incr clocked $count
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set skew [expr {$high - $low}]
  dict set register_mean $clock $mean

  # the specification's mean insertion of at most 450 ps at SS, and spread of 60 ps at SS
  # and 50 ps at FF
  set insertion [format "%s insertion at %s: min %.1f, mean %.1f, max %.1f ps over %d register leaves" \
    $clock $corner $low $mean $high $count]
  if {$corner eq "ss"} {
    result [expr {$mean <= 450.0}] "$insertion, mean at most 450"
  } else {
    note $insertion
  }
  set skew_max [expr {$corner eq "ss" ? 60.0 : 50.0}]
  result [expr {$skew <= $skew_max}] [format "%s skew at %s: %.1f ps, at most %.0f" $clock $corner $skew $skew_max]
}

# The specification's 90 ps on clock nets holds at every corner, and on the gated branches
# too; the constraints' clock-path limit does not reach the pins behind a gate.
set worst 0.0
set worst_pin ""
set over 0
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 90.0} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {![llength $clock_pins]} { abandon "no clock pins" }
result [expr {$over == 0}] [format "clock-pin slew at %s: worst %.1f ps at %s, %d of %d pins over 90" \
  $corner $worst $worst_pin $over [llength $clock_pins]]

set leaves [llength [register_leaves]]
result [expr {$clocked == $leaves}] "$clocked of $leaves register leaves reached by clk_core or clk_reg"

# SRAM clock pins against the mean of the core register leaves
set core_mean [dict get $register_mean clk_core]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set name [$inst getName]
  set pin [get_pins -quiet "$name/clk"]
  if {$pin eq ""} { abandon "$name has no clk pin" }
  set time [arrival $pin clk_core]
  if {$time eq ""} { abandon "$name/clk is not reached by clk_core" }
  set advance [expr {$core_mean - $time}]

  # DR-8: at least 60 ps at FF, which gives about 100 ps at SS
  set figure [format "%s clock advance at %s: %.1f ps (arrival %.1f ps)" $name $corner $advance $time]
  if {$corner eq "ff"} {
    result [expr {$advance >= 60.0}] "$figure, at least 60"
  } else {
    note "$figure, about 100 planned"
  }
}
if {$srams != 12} { abandon "$srams SRAMs found, 12 expected" }

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
