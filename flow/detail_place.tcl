source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(IN)
read_corners
read_constraints $::env(SDC)
set_wire_parasitics
apply_dont_use

# The detailed placer takes every placement blockage as hard and would empty the SRAM
# channels, so the channel blockages, which global placement has kept to half density,
# become soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# An SRAM's read data that meets register fields in a compare or a select is best combined at
# the SRAM. Run R5's placer put the unexpected list's 64-bit compare beside the command
# registers that it reads, 170 um from the list SRAM, and its result crossed the core back
# to the search control (wires of 80 and 130 ps, -46 ps after the global route's repair).
# Cells that an SRAM's read data reaches before any register, and whose other inputs come
# only from registers, ports, ties or the same cone, are moved to the mean place of their
# inputs from the cone, starting at the SRAM's pins, ahead of legalisation.
proc cone_driver_kind {net cone} {
  if {[dict exists $cone [$net getName]]} { return cone }
  if {[llength [$net getBTerms]]} { return fixed }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} { return fixed }
    return logic
  }
  return fixed
}

proc pull_sram_cones {max_cells} {
  set block [ord::get_db_block]
  set moved 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set cone {}
    foreach iterm [$sram getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] ok x y
      dict set cone [[$iterm getNet] getName] [list $x $y]
    }
    set cells {}
    for {set round 0} {$round < 24} {incr round} {
      set added 0
      dict for {net_name point} $cone {
        foreach load [[$block findNet $net_name] getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[dict exists $cells [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
          if {[string match ICG* [$master getName]] || [$inst isFixed]} continue
          set xs {}
          set ys {}
          set ok 1
          set output ""
          foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$pin isOutputSignal]} { set output $net; continue }
            if {![$pin isInputSignal]} continue
            switch [cone_driver_kind $net $cone] {
              cone { lassign [dict get $cone [$net getName]] px py; lappend xs $px; lappend ys $py }
              logic { set ok 0 }
            }
          }
          if {!$ok || ![llength $xs] || $output eq ""} continue
          set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
          set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
          dict set cells [$inst getName] [list $inst $x $y]
          dict set cone [$output getName] [list $x $y]
          incr added
        }
      }
      if {!$added} break
    }
    if {[dict size $cells] > $max_cells} {
      puts "sram cone [$sram getName]: [dict size $cells] cells, over $max_cells, left in place"
      continue
    }
    set distance 0.0
    dict for {name record} $cells {
      lassign $record inst x y
      lassign [$inst getLocation] x0 y0
      set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
      $inst setLocation $x $y
      incr moved
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "sram cone %s: %d cells, %d rounds, mean move %.1f um" [$sram getName] [dict size $cells] \
      $round [expr {[dict size $cells] ? $distance / [dict size $cells] / $dbu : 0}]]
  }
  return $moved
}

puts "sram cones: [pull_sram_cones 4000] cells moved"

# A buffer at every port, held there. buffer_ports leaves out the clocks and any input under
# case analysis; the rest get insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
buffer_remaining_ports $port_buffer
check_port_buffers

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
timing_summary "global placement"
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
detailed_placement
global_connect

# setup at SS and hold at FF in one pass
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary placed
report_check_types -max_slew -max_capacitance -violators

check_port_buffers
check_macros
check_supplies 1
report_cells
lassign [count_cells] cells slvt
if {$slvt > $slvt_share_max * $cells} {
  fail [format "SLVT is %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
}
write_db $::env(OUT)
stage_report detail_place
