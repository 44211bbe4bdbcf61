source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by the clock port at the root of their tree
set domain_flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend domain_flops $root $inst
}
set first_stages [synchroniser_first_stages [concat {*}[dict values $domain_flops]]]
puts "scan flops: clk_core [llength [dict get $domain_flops clk_core]], clk_reg [llength [dict get $domain_flops clk_reg]], synchroniser first stages [dict size $first_stages]"

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# snake through a column in bands of 10 rows, up the west half and down the east half,
# so that both ends of the chain lie near the south edge
proc snake {flops} {
  global dbu row_height
  set band [expr {10 * $row_height * $dbu}]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach item $part {
      set inst [lindex $item 0]
      lassign [location $inst] x y
      dict lappend bands [expr {int($y / $band)}] [list $inst $x]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} { set row [lreverse $row] }
      foreach item $row { lappend order [lindex $item 0] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# a synchroniser's first stage never ends a chain
proc move_end {order first_stages} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { error "a chain holds only synchroniser first stages" }
  if {$index != $last} {
    set inst [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $inst
  }
  return $order
}

# core flops in columns of equal count, one column for each core chain in the order of its scan_in pin
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domain_flops clk_core] { list $inst [lindex [location $inst] 0] }]]
set columns {}
set total [llength $core_flops]
for {set column 0} {$column < $scan_chains_core} {incr column} {
  set from [expr {$column * $total / $scan_chains_core}]
  set to [expr {($column + 1) * $total / $scan_chains_core - 1}]
  lappend columns [lmap item [lrange $core_flops $from $to] { lindex $item 0 }]
}
set core_pins [lsort -integer -index 1 [lmap chain [lrange {0 1 2 3 4 5 6 7} 0 [expr {$scan_chains_core - 1}]] {
  list $chain [lindex [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1]
}]]
set chains [dict create]
foreach item $core_pins column $columns {
  dict set chains [lindex $item 0] [list clk_core [move_end [snake $column] $first_stages]]
}
dict set chains $scan_chain_reg [list clk_reg [move_end [snake [dict get $domain_flops clk_reg]] $first_stages]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out through a buffer
set buffer_master [$db findMaster $buffer_cell]
set map [open $::env(CHAINS) w]
puts $map "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $source
    }
    puts $map "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $out_net
  lassign [location [lindex $order end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  remove_unloaded_ties $tied
  puts [format "chain %d: %s, %d flops, %s inversions to scan_out" $chain $clock [llength $order] \
    [expr {[llength $order] % 2 ? "odd" : "even"}]]
}
close $map
global_connect

# flow checks that hold once the chains are in
read_corners
read_constraints $::env(SDC)
set_wire_parasitics
check_constraints
check_macros
check_supplies

report_cells
write_db $::env(OUT)
stage_report scan_stitch
