source [file join [file dirname [info script]] .. flow config.tcl]

source [file join [file dirname [info script]] results.tcl]

if {![file exists $::env(CELLS_DB)]} {
  puts "FAIL  no database $::env(CELLS_DB)"
  exit 1
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Cells are the standard cells with a function: SRAMs, taps, fillers and decaps (class
# CORE SPACER in this kit) are left out. Hold buffers keep the name that repair_timing
# gives them, hold followed by a number, unless HOLD_NAMES gives another pattern.
set hold_names [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : {^hold[0-9]+$}}]
set cells 0
set slvt 0
set area 0.0
set hold_buffers 0
set hold_area 0.0
set hold_odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[regexp $hold_names [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      lappend hold_odd "[$inst getName] ($name)"
      continue
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "FAIL  no standard cells in $::env(CELLS_DB)"
  exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "note  %d cells, %.1f um2" $cells $area]
result [expr {$slvt_share <= 100.0 * $slvt_share_max}] \
  [format "SLVT %.2f%% of cells (%d), at most %.0f%%" $slvt_share $slvt [expr {100.0 * $slvt_share_max}]]
result [expr {$hold_share < 8.0}] \
  [format "hold buffers %.2f%% of cell area (%d buffers, %.1f um2), under 8%%" $hold_share $hold_buffers $hold_area]

# none found means the naming has changed, not that hold needed no repair
result [expr {$hold_buffers > 0}] "$hold_buffers hold buffers found by the name $hold_names"
result [expr {[llength $hold_odd] == 0}] [string trimright "[llength $hold_odd] instances of that name are not buffers [lrange $hold_odd 0 4]"]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
