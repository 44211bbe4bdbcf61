source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(IN)
read_corners
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart
# from the flops. Their clock pins are taken off before the tree and hung on it after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { fail "[$inst getName] has no clock net" }
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# A clock gate over a whole bank sits some 200 ps of tree above its registers at SS, and
# its enable, launched from a leaf, pays for all of it. Each gate is split into clones of
# at most 24 registers within 20 um (width plus height), grouped by place, and each clone
# drives its registers with no buffer between them. Groups split by count alone spread
# far enough to give clock pins 240 ps of slew at TT in run R2.
proc split_by_place {pins size span} {
  if {[llength $pins] <= 1} { return [list $pins] }
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} { return [list $pins] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_place [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] $size $span] \
    [split_by_place [lmap point [lrange $sorted $half end] {lindex $point 0}] $size $span]]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [split_by_place $sinks 24 [expr {20 * $dbu}]]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$clones"]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # The gate keeps the first group, and moves to it: left where the placer put it, amid
  # all of its registers, it drove a group 127 um away through two repair buffers, whose
  # registers were clocked 80 ps after the mean in run R2.
  if {[llength $groups] > 1} {
    set group [lindex $groups 0]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock gates: [llength $gates] gates, $clones clones"

# register trees, with the gated nets left to their gates
# The tree builder takes its dummy loads from every library loaded, but only the first
# corner's cells have a master, so it is left the LVT cells of the SS libraries.
set clock_buffer BUFx12_ASAP7_75t_L
set barred_cells [concat [get_lib_cells */*_ASAP7_75t_SL] [get_lib_cells *_FF_*/*]]
set_dont_use $barred_cells
# The tree builder takes the gates' clock pins as macro sinks, which it clusters in
# fours up to 168 um across by default; in run R3 one such branch left its leaf 110 ps
# late at FF. Left to itself it clustered the free registers in tens, which for the
# 13,624 of run R17 took a seventh level of the H-tree; clusters of up to 20 keep six
# (trial C4: 465.0 ps of mean insertion at SS where R17 had 479.8, spread 46.6 ps
# where it had 58.5).
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -clk_nets {clk_core clk_reg} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 30
unset_dont_use $barred_cells
apply_dont_use
detailed_placement

# The SRAMs block M1 to M4, and M6 is the only horizontal layer over them. In run R8 clock
# nets with a driver on one side of an SRAM column and loads on the other went round the
# column's end (169 um of wire for 30 um of span) and left their leaves up to 100 ps late
# after routing, where the tree builder had counted a straight wire. Each load that no route
# can reach across from its driver without going round a column is moved to the nearest
# driver of the same level of the tree that reaches it directly, if that one is nearer than
# the way round and has room for one more load. Same-level drivers of the tree are balanced
# by the builder, so the load keeps its arrival less the detour.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # pins on a column's edge are not across it
  lappend columns [list [expr {[$box xMin] + $dbu}] [$box yMin] [expr {[$box xMax] - $dbu}] [$box yMax]]
}

# length of the shortest route between two points that runs horizontally only where no
# column stands (a straight L or Z where one exists, else round the covering columns' end)
proc route_length {x1 y1 x2 y2} {
  global columns
  set straight [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set spans {}
  foreach column $columns {
    lassign $column cx0 cy0 cx1 cy1
    if {$cx1 <= $left || $cx0 >= $right} continue
    lappend spans [list $cy0 $cy1]
  }
  # the covered stretch that holds the lower point
  set bottom ""
  set top ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$top eq ""} {
      if {$a <= $low && $b >= $low} {
        set bottom $a
        set top $b
      }
    } elseif {$a <= $top && $b > $top} {
      set top $b
    }
  }
  if {$top eq "" || $top < $high} { return $straight }
  set round [expr {min(($top - $y1) + ($top - $y2), ($y1 - $bottom) + ($y2 - $bottom))}]
  return [expr {abs($x1 - $x2) + $round}]
}

proc tree_level {name} {
  if {[regexp {^clknet_(\d+)_\d+_(?:\d+_)?(?:_leaf_)?(clk_\w+)$} $name -> level clock]} { return "$level $clock" }
  if {[regexp {^clknet_leaf_\d+_(clk_\w+)$} $name -> clock]} { return "leaf $clock" }
  return ""
}

proc move_column_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set levels {}
  foreach net [$block getNets] {
    set level [tree_level [$net getName]]
    if {$level eq ""} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend levels $level [list $net $x $y [llength $loads] $loads]
  }
  set moved 0
  set saved 0
  set stranded {}
  dict for {level nets} $levels {
    set room 0
    set counts {}
    foreach entry $nets {
      lassign $entry net x y count
      set room [expr {max($room, $count)}]
      dict set counts $net $count
    }
    foreach entry $nets {
      lassign $entry net x y count loads
      foreach load $loads {
        lassign [$load getAvgXY] ok lx ly
        set round [route_length $x $y $lx $ly]
        if {$round == abs($x - $lx) + abs($y - $ly)} continue
        set best ""
        set best_length $round
        foreach other $nets {
          lassign $other other_net ox oy
          if {$other_net eq $net || [dict get $counts $other_net] >= $room} continue
          set length [expr {abs($ox - $lx) + abs($oy - $ly)}]
          if {$length >= $best_length || [route_length $ox $oy $lx $ly] != $length} continue
          set best $other_net
          set best_length $length
        }
        if {$best eq ""} {
          dict lappend stranded $net $load
          continue
        }
        $load disconnect
        $load connect $best
        dict incr counts $best
        dict incr counts $net -1
        set saved [expr {$saved + $round - $best_length}]
        incr moved
      }
    }
  }
  # Loads that no driver of their level reaches directly (a channel between two columns
  # holds none) get a copy of their own driver amid them, fed by the same net as the
  # driver, so that they keep their depth in the tree and the way round is taken by one
  # buffer input instead of all of them.
  set copies 0
  set kept 0
  dict for {net loads} $stranded {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set feed [[$driver findITerm A] getNet]
    set name "[$driver getName]_column_$copies"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_column_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] ok lx ly
      incr x $lx
      incr y $ly
      $load disconnect
      $load connect $copy_net
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok fx fy
        if {[route_length $fx $fy $x $y] != abs($fx - $x) + abs($fy - $y)} { incr kept }
      }
    }
    incr copies
  }
  puts [format "clock loads across a column: %d moved, %.0f um of detour saved, %d stranded loads on %d driver copies, %d of them fed round a column" \
    $moved [expr {double($saved) / $dbu}] [llength [concat {*}[dict values $stranded]]] $copies $kept]
}
move_column_loads

# clock nets get the clock wire RC only once the clocks are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# a clock buffer in front of one pin, placed at the given point
proc insert_clock_buffer {pin master name x y} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  return $buffer
}

# clock nets from the clock ports down through buffers, inverters and gates
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set seen {}
  set front [list [$block findNet clk_core] [$block findNet clk_reg]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $nets
}

# the slowest load of a net at either corner, its slew in ps and the count of loads
proc slowest_load {net} {
  set slowest ""
  set worst 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr count
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set slowest $iterm
      set worst $slew
    }
  }
  return [list $slowest $worst $count]
}

# Every clock pin is held here to the specification's 90 ps less the slew margin of the data
# nets' repair, since routed clock wires come out slower than this estimate: in run R15 the
# branch into clkbuf_leaf_327_clk_core read 99.5 ps here at SS and 104.6 ps after routing at
# FF. The driver of a slow net steps up the buffer sizes one at a time, so that no branch gets
# a stronger driver, and arrives earlier against the rest of its level, than it needs. A slow
# wire with one load, such as an SRAM tap, gets a BUFx12 relay halfway along it once its
# driver is a BUFx24. A slow net with several loads then gives the half of its loads further
# from the driver a copy of the driver amid them, fed by the same net, so that they keep their
# depth in the tree.
set clock_slew_target_ps [expr {90.0 * (100 - $slew_margin_pct) / 100}]
set clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_relays 0
set clock_splits 0

proc split_clock_net {net driver} {
  global clock_splits
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  lassign [$driver getAvgXY] ok dx dy
  set far ""
  set far_distance -1
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far [list $group $x $y]
      set far_distance $distance
    }
  }
  lassign $far group x y
  set inst [$driver getInst]
  set name "[$inst getName]_split_$clock_splits"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$clock_splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr clock_splits
}

proc hold_clock_slew {label} {
  global clock_slew_target_ps clock_buffer_sizes clock_relays clock_splits
  set sized 0
  set relayed 0
  set splits $clock_splits
  for {set round 0} {$round < 12} {incr round} {
    # Timing is brought up to date first: without it, and before the new cells were
    # legalised, this pass read the SRAM tap wires far under their slew.
    sta::worst_slack_cmd max
    set changed 0
    set left {}
    foreach net [clock_tree_nets] {
      lassign [slowest_load $net] load slew count
      if {$slew <= $clock_slew_target_ps} continue
      set driver [net_driver $net]
      if {$driver eq ""} {
        lappend left [list [$net getName] $slew]
        continue
      }
      set inst [$driver getInst]
      set size [lsearch $clock_buffer_sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $clock_buffer_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$size + 1}]]]
        incr sized
        incr changed
      } elseif {$count == 1 && $size >= 0} {
        lassign [$driver getAvgXY] ok x1 y1
        lassign [$load getAvgXY] ok x2 y2
        set half [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 2}]
        if {$half <= abs($x2 - $x1)} {
          set x [expr {$x1 + ($x2 > $x1 ? $half : -$half)}]
          set y $y1
        } else {
          set x $x2
          set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($half - abs($x2 - $x1))}]
        }
        insert_clock_buffer $load BUFx12_ASAP7_75t_L clock_relay_$clock_relays $x $y
        incr clock_relays
        incr relayed
        incr changed
      } elseif {$count > 1 && $size >= 0} {
        split_clock_net $net $driver
        incr changed
      } else {
        lappend left [list [$net getName] $slew]
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  puts [format "clock slew %s: %d drivers sized up, %d relays, %d nets split, %d nets over %.0f ps left" \
    $label $sized $relayed [expr {$clock_splits - $splits}] [llength $left] $clock_slew_target_ps]
  foreach entry [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
    puts [format "clock slew %s: %s at %.1f ps" $label {*}$entry]
  }
}

hold_clock_slew "tree"
sta::worst_slack_cmd max

# The builder balances the gates' clock pins against the free registers by its own
# estimate, which left most gated registers early at SS. Where they are late on average,
# the free registers' tree gets buffers at its root until the two means are within 8 ps,
# and each gate whose registers are early gets buffers in front of its clock pin until
# they are within 10 ps of the free ones.
set free_pins {}
set gated_pins {}
foreach pin [register_clock_pins clk_core] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$gate eq ""} {
    lappend free_pins $pin
  } else {
    dict lappend gated_pins $gate $pin
  }
}
set all_gated [concat {*}[dict values $gated_pins]]

set root_buffers 0
set register_root [$block findNet clk_core_regs]
while {$register_root ne "NULL" && $root_buffers < 8} {
  set gap [expr {[mean_arrival $all_gated ss clk_core] - [mean_arrival $free_pins ss clk_core]}]
  if {$gap < 8} break
  foreach iterm [$register_root getITerms] {
    if {[$iterm isInputSignal]} { set root_pin $iterm }
  }
  lassign [$root_pin getAvgXY] ok x y
  insert_clock_buffer $root_pin BUFx4_ASAP7_75t_L clock_register_root_$root_buffers $x $y
  set register_root [$root_pin getNet]
  incr root_buffers
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set balance_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set target [mean_arrival $free_pins ss clk_core]
  set changed 0
  dict for {gate pins} $gated_pins {
    if {$target - [mean_arrival $pins ss clk_core] < 10} continue
    set pin [$gate findITerm CLK]
    lassign [$pin getAvgXY] ok x y
    insert_clock_buffer $pin BUFx2_ASAP7_75t_L clock_balance_$balance_buffers $x $y
    incr balance_buffers
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts [format "gated branches: %d buffers at the register root, %d in front of %d gates, %d rounds" \
  $root_buffers $balance_buffers [dict size $gated_pins] $round]

# insertion, spread of the leaves and SRAM advance, in ps
proc report_clock_tree {label} {
  global sram_clock_pins
  sta::worst_slack_cmd max
  set figures {}
  foreach scene {ss ff} {
    foreach clock {clk_core clk_reg} {
      set times {}
      foreach pin [register_clock_pins $clock] {
        set time [clock_arrival $pin $scene $clock]
        if {$time ne ""} { lappend times $time }
      }
      set count [llength $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "clock tree %s: %s at %s, %d flops, insertion mean %.1f ps, max %.1f ps, skew %.1f ps" \
        $label $clock $scene $count $mean $high [expr {$high - $low}]]
      dict set figures $clock $scene $mean
    }
    set advances {}
    foreach {pin net} $sram_clock_pins {
      if {[$pin getNet] eq "NULL"} continue
      set name "[[$pin getInst] getName]/clk"
      set time [clock_arrival [get_pins $name] $scene clk_core]
      if {$time eq ""} { fail "$name has no clock arrival" }
      set advance [expr {[dict get $figures clk_core $scene] - $time}]
      puts [format "clock tree %s: %s at %s, %.1f ps ahead" $label $name $scene $advance]
      dict set figures sram $scene $name $advance
      lappend advances $advance
    }
    if {[llength $advances]} {
      puts [format "clock tree %s: SRAM advance at %s, min %.1f ps, max %.1f ps" $label $scene \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
    }
  }
  return $figures
}

# Clock nets of clk_core above the gates and the leaf buffers, each with its driving
# buffer output. The SRAMs may be hung on any of them.
proc tree_taps {} {
  set taps {}
  set front [list [[ord::get_db_block] findNet clk_core]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if {$output_net eq "NULL"} continue
        set inner 1
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} { set inner 0 }
        }
        if {$inner} { lappend taps $output_net $output }
        lappend next $output_net
      }
    }
    set front $next
  }
  return $taps
}

# Each SRAM clock pin hangs on a tap of the register tree through a chain of BUFx12: one at
# the tap, so that the tree sees one input, one at the pin, whose 25 fF would be slow at the
# end of a wire, and relays between them. The chain runs along the tap's row to the SRAM's
# channel and up or down the channel to the pin, with at most sram_clock_segment_um of that
# L per stage. Run R16 hung each SRAM on one or two wires of 66 to 118 um, and the route drew
# the two that crossed the match logic at up to 1.8 times their length (sram_clock_tap_5:
# 127 um for 72 um, sram_clock_tap_4: 138 um for 93 um with 19 um on M2 and M3), which read
# 88.7 and 112.2 ps of slew at SS and cost u_tag0 32 ps of its advance between this stage
# and the route. Its routed clock wires of 66 to 80 um read 29 to 55 ps at SS and those of
# about 100 um 42 to 85 ps, so a segment of 50 um stays under 90 ps even at that detour.
set sram_clock_segment_um 50
set sram_clock_cell BUFx12_ASAP7_75t_L

# the L from a tap to an SRAM pin as its length and the x of the channel, or nothing where
# an SRAM column stands in the way
proc sram_clock_route {tx ty pin} {
  global columns
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] ok px py
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set cx [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set cx [expr {[$box xMax] + 2 * $dbu}]
  }
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {$ty > $y0 && $ty < $y1 && $x1 > min($tx, $cx) && $x0 < max($tx, $cx)} { return "" }
    if {$cx > $x0 && $cx < $x1 && $y1 > min($ty, $py) && $y0 < max($ty, $py)} { return "" }
  }
  return [list [expr {abs($cx - $tx) + abs($py - $ty) + abs($px - $cx)}] $cx]
}

proc sram_clock_stages {length} {
  global sram_clock_segment_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {max(1, int(ceil($length / ($sram_clock_segment_um * double($dbu)))))}]
}

# the chain from a pin of the tap net to the SRAM pin, built from the pin back
proc build_sram_clock {pin tap_net output index} {
  global sram_clock_cell
  lassign [$output getAvgXY] ok tx ty
  lassign [$pin getAvgXY] ok px py
  lassign [sram_clock_route $tx $ty $pin] length cx
  set stages [sram_clock_stages $length]
  set across [expr {abs($cx - $tx)}]
  $pin connect $tap_net
  set next [insert_clock_buffer $pin $sram_clock_cell sram_clock_buffer_$index $px $py]
  for {set k [expr {$stages - 1}]} {$k >= 1} {incr k -1} {
    set along [expr {$length * $k / double($stages)}]
    if {$along <= $across} {
      set x [expr {round($tx + ($cx > $tx ? $along : -$along))}]
      set y $ty
    } else {
      set x $cx
      set y [expr {round($ty + ($py > $ty ? 1 : -1) * min($along - $across, abs($py - $ty)))}]
    }
    set next [insert_clock_buffer [$next findITerm A] $sram_clock_cell sram_clock_relay_${index}_$k $x $y]
  }
  insert_clock_buffer [$next findITerm A] $sram_clock_cell sram_clock_tap_$index $tx $ty
  return $stages
}

# the chain's cells and nets are removed and the SRAM pin is left unconnected
proc remove_sram_clock {pin} {
  set cells {}
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sram_clock_* [$inst getName]]} break
    lappend cells $inst
    lappend nets $net
    set net [[$inst findITerm A] getNet]
  }
  $pin disconnect
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# Each buffer of the chain is taken as 22 ps at FF (at R16's global route a BUFx12 relay took
# 18.2 ps into 66 um of wire and the wire 8.2 ps more, about 22 ps for 50 um), and the tap is
# the one whose SRAM would then arrive latest while still sram_advance_aim_ps ahead of the
# registers. The specification asks for 60 ps at FF on the routed design, and R16's detailed
# route took up to 14.3 ps of the advance that its global route gave (u_match.u_tag0, 63.1 to
# 48.8 ps), so the aim is 60 ps plus that loss. The chain may start at the driver or at any
# load of a tap net, but not where its L would go round an SRAM column.
set sram_stage_ps 22
set sram_advance_min_ps 60
set sram_route_loss_ps 14.3
set sram_advance_aim_ps [expr {$sram_advance_min_ps + $sram_route_loss_ps}]

# the tap point that gives the latest planned arrival no later than latest, or else the
# earliest one, as net, pin, arrival there, length and planned arrival at the SRAM
proc choose_sram_tap {pin latest error} {
  global taps sram_stage_ps
  set best ""
  set earliest ""
  foreach tap $taps {
    lassign $tap tap_net output time
    lassign [$output getAvgXY] ok tx ty
    set route [sram_clock_route $tx $ty $pin]
    if {$route eq ""} continue
    set length [lindex $route 0]
    set arrival [expr {$time + ([sram_clock_stages $length] + 1) * $sram_stage_ps + $error}]
    set entry [list $tap_net $output $time $length $arrival]
    if {$earliest eq "" || $arrival < [lindex $earliest 4]} { set earliest $entry }
    if {$arrival > $latest} continue
    if {$best eq "" || $arrival > [lindex $best 4] || ($arrival == [lindex $best 4] && $length < [lindex $best 3])} {
      set best $entry
    }
  }
  if {$best ne ""} { return $best }
  return $earliest
}

set register_mean [dict get [report_clock_tree "registers"] clk_core ff]
set taps {}
foreach {net output} [tree_taps] {
  foreach iterm [$net getITerms] {
    set time [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] ff clk_core]
    if {$time ne ""} { lappend taps [list $net $iterm $time] }
  }
}

# The stage model is a few ps off for each chain, so the advance is read on the placement
# estimate, and an SRAM short of the aim is hung again with the model corrected by the
# difference between its planned and its estimated arrival.
set sram_indices {}
set sram_error {}
set index 0
foreach {pin net} $sram_clock_pins {
  dict set sram_indices [[$pin getInst] getName] [list $pin $index]
  dict set sram_error [[$pin getInst] getName] 0.0
  incr index
}
set hang [dict keys $sram_indices]
set planned {}
for {set round 0} {$round < 4 && [llength $hang]} {incr round} {
  foreach name $hang {
    lassign [dict get $sram_indices $name] pin index
    if {[$pin getNet] ne "NULL"} { remove_sram_clock $pin }
    set latest [expr {$register_mean - $sram_advance_aim_ps}]
    set tap [choose_sram_tap $pin $latest [dict get $sram_error $name]]
    if {$tap eq ""} { fail "no tap reaches $name without going round an SRAM column" }
    lassign $tap tap_net output time length arrival
    dict set planned $name [expr {$arrival - [dict get $sram_error $name]}]
    set stages [build_sram_clock $pin $tap_net $output $index]
    puts [format "%s: tap %s at %s, %.1f ps, %.1f um, %d stages, %.1f ps planned at ff%s" $name [$tap_net getName] \
      [[$output getInst] getName] $time [expr {$length / double($dbu)}] $stages $arrival \
      [expr {$arrival > $latest ? " (no tap early enough)" : ""}]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [mean_arrival [register_clock_pins clk_core] ff clk_core]
  set hang {}
  dict for {name advance} [sram_clock_advances ff] {
    puts [format "SRAM clock round %d: %s %.1f ps ahead at ff" $round $name $advance]
    if {$advance < $sram_advance_aim_ps} {
      dict set sram_error $name [expr {$register_mean - $advance - [dict get $planned $name]}]
      lappend hang $name
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
hold_clock_slew "SRAM taps"
detailed_placement
estimate_parasitics -placement
report_clock_tree "after SRAMs"

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_constraints $::env(SDC)
timing_summary "clock tree"
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# the enables of the cloned gates first, then setup at SS and hold at FF
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
timing_summary "enables buffered"
free_hold_cells
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary "repaired"
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
set figures [report_clock_tree "final"]
report_clock_skew -scenes ss -digits 1
report_clock_skew -scenes ff -digits 1
report_check_types -max_slew -max_capacitance -violators

dict for {name advance} [dict get $figures sram ff] {
  if {$advance < $sram_advance_aim_ps} {
    write_db [file rootname $::env(OUT)]_failed.odb
    fail [format "%s is only %.1f ps ahead of the registers at ff, aim %.1f ps" $name $advance $sram_advance_aim_ps]
  }
}

check_macros
check_supplies 1
report_cells
lassign [count_cells] cells slvt
if {$slvt > $slvt_share_max * $cells} {
  fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}
write_db $::env(OUT)
stage_report cts
