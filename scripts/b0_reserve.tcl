# Setup slack that A0 keeps for B0's hold fixes. Reads a routed database and its extracted
# parasitics (one SPEF serves both corners, as in the ECO stage) under A0's func constraints,
# and reports every register data pin and SRAM input whose hold slack at FF is under
# RESERVE_HOLD_PS (default 5 ps, B0's rise in hold uncertainty), with its setup slack at SS
# and the kind of its startpoint. It is a report and judges nothing: the specification's
# 35 ps is compared with its figures in B0's run record.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow flavours.tcl]

foreach name {RESERVE_DB RESERVE_SPEF RESERVE_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  no file in $name"
    exit 1
  }
}
set limit [expr {[info exists ::env(RESERVE_HOLD_PS)] ? $::env(RESERVE_HOLD_PS) : 5.0}]

read_db $::env(RESERVE_DB)
read_corners
read_slow_liberty
set ::clock_tree_built 1
read_constraints $::env(RESERVE_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(RESERVE_SPEF)
}

proc start_kind {pin} {
  tee -variable path -quiet [list report_checks -to $pin -path_delay min -format short]
  if {![regexp {Startpoint: (\S+) \(([^)]*)\)} $path -> start what]} { return [list unknown ""] }
  if {[string match "input port*" $what]} { return [list port $start] }
  set cell [get_cells -quiet $start]
  if {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]} { return [list sram $start] }
  return [list register $start]
}

set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set short {}
foreach pin [concat [all_registers -data_pins] $sram_inputs] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $limit} continue
  lappend short [list $pin $hold [get_property $pin slack_max]]
}
puts [format "reserve: %d endpoints under %.1f ps of hold at FF" [llength $short] $limit]
set kinds {}
foreach entry [lsort -real -index 2 $short] {
  lassign $entry pin hold setup
  lassign [start_kind $pin] kind start
  dict incr kinds $kind
  dict lappend least $kind $setup
  if {[dict get $kinds $kind] <= 5} {
    puts [format "reserve %-8s %8.1f ps hold, %8.1f ps setup, %s to %s" $kind $hold $setup $start [get_full_name $pin]]
  }
}
dict for {kind count} $kinds {
  puts [format "reserve by start: %-8s %6d endpoints, least setup slack %.1f ps" $kind $count \
    [tcl::mathfunc::min {*}[dict get $least $kind]]]
}
