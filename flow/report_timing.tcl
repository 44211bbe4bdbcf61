source [file join [file dirname [info script]] common.tcl]

read_db $::env(IN)
read_corners
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

set mode $::env(MODE)
timing_summary $mode

report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report "timing $mode"
