read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set cells {}
set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^(eco_)?hold} [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
}

switch $::env(SPOIL) {
  resize {
    # 6% of the cells, spread over the block, swapped to their twin of the other threshold voltage
    set wanted [expr {int(ceil(0.06 * [llength $cells]))}]
    set step [expr {max(1, [llength $cells] / $wanted)}]
    set swapped 0
    for {set index 0} {$index < [llength $cells] && $swapped < $wanted} {incr index} {
      set inst [lindex $cells $index]
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] == 0} { regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin }
      set master [$db findMaster $twin]
      if {$index % $step || $master eq "NULL" || ![$inst swapMaster $master]} continue
      incr swapped
    }
    puts "resized $swapped of [llength $cells] cells"
  }
  hold {
    # unconnected hold buffers on the places of existing cells, until they pass 8.5% of the area
    set master [$db findMaster BUFx16f_ASAP7_75t_L]
    set buffer_area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set added 0
    while {$hold_area < 0.085 * $area} {
      set inst [odb::dbInst_create $block $master eco_hold_spoil_$added]
      $inst setLocation {*}[[lindex $cells [expr {$added * 37 % [llength $cells]}]] getLocation]
      $inst setPlacementStatus PLACED
      set area [expr {$area + $buffer_area}]
      set hold_area [expr {$hold_area + $buffer_area}]
      incr added
    }
    puts [format "added %d hold buffers, %.1f um2 of hold buffers in %.1f um2" $added $hold_area $area]
  }
  register {
    # one scan flop moved by one site
    foreach inst $cells {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
      puts "moved [$inst getName] by one site"
      break
    }
  }
  default {
    error "SPOIL is resize, hold or register, not $::env(SPOIL)"
  }
}

write_db $::env(OUT)
