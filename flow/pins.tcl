proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

set die_right [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set north_left [lindex $cmd_evt_span 0]
set north_right [expr {min([lindex $cmd_evt_span 1], $die_right - 2)}]

clear_io_pin_constraints
set_io_pin_constraint -pin_names [ports_matching {mac_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {host_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {cmd_* evt_*}] -region top:$north_left-$north_right
set_io_pin_constraint -pin_names [ports_matching {reg_* clk_* rst_* scan_* test_mode}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144 -corner_avoidance 2
