source [file join [file dirname [info script]] config.tcl]

set_thread_count $::env(THREADS)

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# the kit's cell libraries repeat some output timing groups
suppress_message STA 1212

# Both corners are loaded in one session. The SRAMs have one view, which OpenSTA loads only
# once under its library name, so each corner reads a copy renamed for it.
proc read_corners {} {
  global corners corner_lib vt_main vt_fast macro_libs
  set folder [file join $::env(BUILD) kit]
  file mkdir $folder
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner_lib($corner) $vt_main] [cell_libs $corner_lib($corner) $vt_fast]] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      set name [file rootname [file tail $lib]]
      set copy [file join $folder ${name}_$corner.lib]
      set handle [open $lib]
      set text [read $handle]
      close $handle
      regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)" text
      set handle [open $copy w]
      puts -nonewline $handle $text
      close $handle
      read_liberty -corner $corner $copy
    }
  }
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock wires are planned on M5, whose resistance is well below the platform's estimate
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  global dont_use
  set_dont_use $dont_use
}

# The platform bars the HB delay cells with its *xp* sizes. Hold repair gets them back: with
# BUFx2 as its only cell, the tree stage of run R5 stopped at -35 ps (RSZ-0064).
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# constraints whose warnings fail the stage, since a name that matches nothing is a warning in OpenSTA
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set bad [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
  if {$bad} {
    error "read_sdc $sdc gave $bad warnings"
  }
}

proc stage_report {name} {
  global stage_started
  set seconds [expr {[clock seconds] - $stage_started}]
  set memory_mb "unknown"
  if {![catch {open /proc/self/status} handle]} {
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^VmHWM:\s+([0-9]+) kB} $line -> kb]} { set memory_mb [expr {$kb / 1024}] }
    }
    close $handle
  }
  puts "stage $name: $seconds s, peak memory $memory_mb MB"
}

# setup at SS, hold at FF, in ps
proc timing_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps at ss; hold WNS %.1f ps, TNS %.1f ps at ff" \
    $label $setup $tns $hold $hold_tns]
}

proc count_cells {} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  }
  return [list $cells $slvt $area]
}

proc report_cells {} {
  lassign [count_cells] cells slvt area
  puts [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# arrival of a clock's rising edge at a pin in one corner, midway between early and late, in ps
proc clock_arrival {pin scene clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_scene path_clock]} continue
      if {$path_scene eq $scene && $path_clock eq $clock} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# flop clock pins of a clock, without SRAMs and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# mean arrival at a set of pins in one corner, in ps
proc mean_arrival {pins scene clock} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $scene $clock]}] }
  return [expr {$sum / [llength $pins]}]
}

# each SRAM's clock pin ahead of the mean clk_core register arrival in one corner, in ps
proc sram_clock_advances {scene} {
  set mean [mean_arrival [register_clock_pins clk_core] $scene clk_core]
  set advances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set time [clock_arrival [get_pins "[$inst getName]/clk"] $scene clk_core]
    if {$time eq ""} { error "[$inst getName]/clk has no clk_core arrival at $scene" }
    dict set advances [$inst getName] [expr {$mean - $time}]
  }
  return $advances
}

set stage_started [clock seconds]
