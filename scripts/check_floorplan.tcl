source [file join [file dirname [info script]] .. flow config.tcl]

source [file join [file dirname [info script]] results.tcl]

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings
result [near $utilisation 0.52 1e-9] "flow utilisation setting is 52% ($utilisation)"
result [near $aspect_ratio 1.6 1e-9] "flow aspect ratio setting is 1.6 ($aspect_ratio)"
result [expr {$channel_density <= 50}] "SRAM channels planned at no more than 50% density ($channel_density)"
result [expr {$macro_halo > 0}] "SRAM keep-out of $macro_halo um"
result [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}}] "signal routing from $min_routing_layer to $max_routing_layer"
result [expr {$supply_pin_layer eq "M7"}] "supply pins on $supply_pin_layer"
result [expr {$scan_chains_core == 7 && $scan_chain_reg == 7}] "seven core chains and chain 7 on clk_reg"

# starting utilisation and aspect, from the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {$area / ($core_width * $core_height)}]
result [near $start 0.52 0.01] [format "starting utilisation %.3f" $start]
result [near [expr {$core_width / $core_height}] 1.6 0.016] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
odb::dbDatabase_destroy $floorplan_db

# the placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros by master and instance name
proc macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} { return $inst }
  }
  return ""
}
set pairs {
  tag {fakeram_256x128 u_tag0 u_tag1 north}
  tag {fakeram_256x128 u_tag2 u_tag3 north}
  descriptor {fakeram_256x64 u_desc0 u_desc1 south}
  descriptor {fakeram_256x64 u_desc2 u_desc3 south}
  header {fakeram_256x64 u_uhdr_lo u_uhdr_hi north}
  overflow {fakeram7_256x256 u_ovf0 u_ovf1 south}
}
set columns {}
foreach {kind pair} $pairs {
  lassign $pair master_name left_name right_name edge
  set left [macro $master_name "${left_name}\[./\]u_ram$"]
  set right [macro $master_name "${right_name}\[./\]u_ram$"]
  if {$left eq "" || $right eq ""} {
    result 0 "$left_name and $right_name found as $master_name"
    continue
  }
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set channel [expr {([$right_box xMin] - [$left_box xMax]) / $dbu}]
  result [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}] \
    "$left_name [$left getOrient] and $right_name [$right getOrient] face each other"
  result [expr {$channel >= 14 && $channel <= 16}] [format "%s-%s channel %.2f um" $left_name $right_name $channel]

  # pin edges toward the channel
  set facing 1
  foreach inst [list $left $right] side {xMax xMin} {
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    if {abs([$pin $side] - [$box $side]) > 0.1 * $dbu} { set facing 0 }
  }
  result $facing "$left_name and $right_name pins on the channel edge"

  set flush [expr {$edge eq "north" ? [$left_box yMax] == [$core yMax] && [$right_box yMax] == [$core yMax]
                                     : [$left_box yMin] == [$core yMin] && [$right_box yMin] == [$core yMin]}]
  result $flush "$left_name and $right_name flush with the $edge edge"
  dict set columns $left_name [$left_box xMin]
}
foreach way {0 2} {
  if {[dict exists $columns u_tag$way] && [dict exists $columns u_desc$way]} {
    result [expr {[dict get $columns u_tag$way] == [dict get $columns u_desc$way]}] "tag and descriptor ways $way-[expr {$way + 1}] share a column"
  }
}
if {[dict exists $columns u_ovf0] && [dict exists $columns u_desc2] && [dict exists $columns u_uhdr_lo]} {
  result [expr {[dict get $columns u_ovf0] > [dict get $columns u_desc2] && [dict get $columns u_uhdr_lo] >= [dict get $columns u_ovf0]}] \
    "overflow east of the descriptors, unexpected list above it"
}

# keep-outs: no row and no cell within the halo, channels at no more than half density
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set channel_area [dict create]
set channel_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo - 1 && [$row_box yMax] > [$box yMin] - $halo + 1} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no row within $macro_halo um of an SRAM ($intruders found)"

set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50} { lappend blockages [$blockage getBBox] }
}
result [expr {[llength $blockages] == 6}] "six channel blockages at no more than 50% ([llength $blockages])"
set worst 0.0
foreach box $blockages {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x1 [expr {max([$row_box xMin], [$box xMin])}]
    set x2 [expr {min([$row_box xMax], [$box xMax])}]
    if {$x2 > $x1 && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      set rows [expr {$rows + double($x2 - $x1) * ([$row_box yMax] - [$row_box yMin])}]
    }
  }
  if {$rows > 0} { set worst [expr {max($worst, $cells / $rows)}] }
}
result [expr {$worst <= 0.5}] [format "channel cell density at most 50%% (worst %.1f%%)" [expr {100 * $worst}]]

# pins by edge
set wrong {}
set north_left [expr {[lindex $cmd_evt_span 0] * $dbu}]
set north_right [expr {[lindex $cmd_evt_span 1] * $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  switch -glob -- $name {
    mac_* { set edge west }
    host_* { set edge east }
    cmd_* - evt_* { set edge north }
    reg_* - clk_* - rst_* - scan_* - test_mode { set edge south }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} { lappend wrong $name; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $north_left && [$box xMax] <= $north_right}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok || [regexp {M([0-9])} $layer -> level] && $level > 7} { lappend wrong $name }
}
result [expr {[llength $wrong] == 0}] "pins on their edges at M7 or below ([llength $wrong] wrong: [lrange $wrong 0 4])"

# supply pins and wires up to M7
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} { lappend high "[$net getName] $layer" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} { lappend high "[$net getName] [$layer getName]" }
  }
}
result [expr {[llength $high] == 0}] "no wire above M7 ([llength [lsort -unique $high]] found)"

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} { set next [$input getNet]; break }
        }
      }
    }
    set net $next
  }
  return ""
}

set flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain)"

proc first_stage {inst} {
  global flops async_inputs
  set own [dict get $flops [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $async_inputs} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $flops [$driver getName]]} {
          if {[dict get $flops [$driver getName]] ne $own} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# pins and ports reached from a net, through the buffers that repair inserts
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain == $scan_chain_reg ? "clk_reg" : "clk_core"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set order {}
  set clocks {}
  set ending {}
  while {$net ne "NULL" && [llength $order] <= [dict size $flops]} {
    lassign [reached $net] pins ports
    set next "NULL"
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set inst [$iterm getInst]
        lappend order $inst
        lappend clocks [dict get $flops [$inst getName]]
        set next [[$inst findITerm QN] getNet]
        break
      }
    }
    if {$next eq "NULL"} { set ending $ports }
    set net $next
  }
  foreach inst $order { dict incr visited [$inst getName] }
  set clocks [lsort -unique $clocks]
  result [expr {"scan_out\[$chain\]" in $ending && [llength $order] > 0}] "chain $chain runs from scan_in to scan_out through [llength $order] flops"
  result [expr {$clocks eq $expected}] "chain $chain clocked by $expected only ($clocks)"
  result [expr {[llength $order] > 0 && ![first_stage [lindex $order end]]}] "chain $chain does not end on a synchroniser first stage"
}
set twice [llength [dict filter $visited value {[2-9]*}]]
result [expr {[dict size $visited] == [dict size $flops] && $twice == 0}] \
  "every scan flop on exactly one chain ([dict size $visited] of [dict size $flops], $twice more than once)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
