proc fail {message} {
  puts "CHECK FAIL: $message"
  error $message
}

# macros inside the core, apart, on the grid and in R0 or MY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is in [$inst getOrient]" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# every supply pin on its net; cells reach the rails only once they are legal
proc check_supplies {{legal 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { fail "$open supply pins are not connected" }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { fail "check_power_grid $net: $message" }
  }
  puts "supplies: connected"
}

# unconstrained endpoints and the rest of check_setup
proc check_constraints {} {
  tee -variable setup_log { check_setup -verbose }
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    fail "check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}
