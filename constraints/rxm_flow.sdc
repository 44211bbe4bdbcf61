source [file join [file dirname [info script]] rxm_func.sdc]

# scan enable and test mode are left free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both change only between tests. Their fanout trees are bounded by the shift period less
# the shift input delay, so that repair does not chase them at the core period.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
