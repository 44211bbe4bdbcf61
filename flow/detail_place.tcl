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
