package require json

source [file join [file dirname [info script]] results.tcl]

proc give_up {message} {
  puts "FAIL  $message"
  exit 1
}

# Cells are the standard cells with a function: SRAMs, taps, fillers and decaps (class
# CORE SPACER in this kit) are left out, since the ECO removes and places fill again.
proc cells_of {block} {
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set ::start_or_eco_srams [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]] }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $area]
  }
  return $cells
}

foreach name {ECO_START ECO_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "no database in $name"
  }
}

# The frozen check of the sign-off run gives the figures of record when its report is named.
# Its inputs must hold both databases by hash, so that a report of another run is refused.
if {[info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) ne ""} {
  if {[catch {
    set handle [open $::env(ECO_REPORT)]
    set report [json::json2dict [read $handle]]
    close $handle
  } message]} {
    give_up "$::env(ECO_REPORT) can't be read: $message"
  }
  set hashes {}
  foreach name {ECO_START ECO_DB} {
    if {[catch {lindex [exec sha256sum $::env($name)] 0} hash]} { give_up "$::env($name) can't be hashed: $hash" }
    if {![dict exists $report inputs] || $hash ni [dict values [dict get $report inputs]]} {
      give_up "$::env(ECO_REPORT) is not a report on $::env($name)"
    }
    lappend hashes $hash
  }
  if {[lindex $hashes 0] eq [lindex $hashes 1]} {
    give_up "$::env(ECO_DB) is the start database itself"
  }
  if {![dict exists $report checks frozen status] || [dict get $report checks frozen status] ni {pass fail}} {
    give_up "$::env(ECO_REPORT) has no result of the frozen check"
  }
  foreach figure {cells_added cells_resized cells_moved} {
    if {![dict exists $report checks frozen figures $figure value] ||
        ![string is integer -strict [dict get $report checks frozen figures $figure value]]} {
      give_up "$::env(ECO_REPORT) has no figure $figure"
    }
  }
  set recorded [dict get $report checks frozen figures]
}

# start database
set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $::env(ECO_START)} message]} { give_up "$::env(ECO_START) can't be read: $message" }
set start_or_eco_srams {}
set start_cells [cells_of [[$start_db getChip] getBlock]]
set start_srams $start_or_eco_srams
odb::dbDatabase_destroy $start_db

# ECO database
if {[catch {read_db $::env(ECO_DB)} message]} { give_up "$::env(ECO_DB) can't be read: $message" }
set start_or_eco_srams {}
set eco_cells [cells_of [ord::get_db_block]]
set eco_srams $start_or_eco_srams
if {[dict size $start_cells] == 0 || [dict size $eco_cells] == 0} {
  give_up "no standard cells in $::env(ECO_START) or $::env(ECO_DB)"
}

# changes by instance name, master and place; a resized cell that also moved counts once
set added 0
set removed 0
set resized 0
set moved 0
dict for {name cell} $eco_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $cell 0] ne [lindex $before 0]} {
    incr resized
  } elseif {[lrange $cell 1 3] ne [lrange $before 1 3]} {
    incr moved
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $eco_cells $name]} { incr removed }
}
# B0 freezes the registers, the clock gates and the SRAMs: none may change size, place or
# orientation (the clock buffers are judged by the sign-off's frozen clock tree)
set frozen_kinds {^(SDF|DFF|DHL|DLL|ICG)}
set frozen_changed {}
dict for {name cell} $start_cells {
  if {![regexp $frozen_kinds [lindex $cell 0]]} continue
  if {![dict exists $eco_cells $name] || [lrange [dict get $eco_cells $name] 0 3] ne [lrange $cell 0 3]} {
    lappend frozen_changed $name
  }
}
dict for {name sram} $start_srams {
  if {![dict exists $eco_srams $name] || [dict get $eco_srams $name] ne $sram} { lappend frozen_changed $name }
}
if {![dict size $start_srams]} { give_up "no SRAM in $::env(ECO_START)" }

set start_count [dict size $start_cells]
puts [format "note  start %d cells, ECO %d cells" $start_count [dict size $eco_cells]]
puts [format "note  from the databases: %d added, %d removed, %d resized, %d moved" $added $removed $resized $moved]

# figures of record
set source "the databases"
if {[info exists recorded]} {
  set source $::env(ECO_REPORT)
  set added [dict get $recorded cells_added value]
  set resized [dict get $recorded cells_resized value]
  set moved [dict get $recorded cells_moved value]
}
result [expr {[llength $frozen_changed] == 0}] \
  [format "frozen registers, clock gates and SRAMs changed: %d %s" [llength $frozen_changed] [lrange $frozen_changed 0 4]]

set changed [expr {$added + $resized + $moved}]
set changed_share [expr {100.0 * $changed / $start_count}]
puts [format "cells added %d, resized %d, moved %d (from %s)" $added $resized $moved $source]
result [expr {$changed_share <= 5.0}] \
  [format "changed cells %.2f%% of the start's %d cells (%d), at most 5%%" $changed_share $start_count $changed]

# Hold buffers are named hold by repair_timing, in A0 and in the ECO, and eco_hold where the
# ECO inserts them itself.
set area 0.0
set hold_buffers 0
set hold_area 0.0
dict for {name cell} $eco_cells {
  set cell_area [lindex $cell 4]
  set area [expr {$area + $cell_area}]
  if {[regexp {^(eco_)?hold} $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "note  %.1f um2 of standard cells" $area]
result [expr {$hold_share < 8.0}] \
  [format "hold buffers %.2f%% of cell area (%d buffers, %.1f um2), under 8%%" $hold_share $hold_buffers $hold_area]

# none found means the naming has changed, not that hold needed no repair
result [expr {$hold_buffers > 0}] "$hold_buffers hold buffers found by the names hold* and eco_hold*"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
