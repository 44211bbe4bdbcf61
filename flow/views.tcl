source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flavours.tcl]

read_db $::env(IN)
set block [ord::get_db_block]
set top [$block getName]
set view $::env(VIEW)

if {$view eq "abstract"} {
  # M1 to M7 are closed over the whole block, so only M8 and M9 are left to the top
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "lef: $::env(LEF)"
  stage_report "views abstract"

} elseif {$view eq "timing"} {
  # one corner in this session, since with both loaded every model takes the slow
  # clock-to-output
  # The models cover sign-off's three corners; the flow itself times only SS and FF.
  set view_corner_lib [dict create ss SS tt TT ff FF]
  set corner $::env(CORNER)
  if {![dict exists $view_corner_lib $corner]} {
    error "corner '$corner' is none of [dict keys $view_corner_lib]"
  }
  set library_corner [dict get $view_corner_lib $corner]
  foreach lib [concat [cell_libs $library_corner $vt_main] [cell_libs $library_corner $vt_fast] $macro_libs] {
    read_liberty $lib
  }
  read_slow_liberty $library_corner

  # The constraints are read with every set_driving_cell skipped. write_timing_model
  # counts a port's driving cell into every arc from that port, about 25 ps from a clock
  # at SS, and the top adds its own driver again, which hides hold misses there.
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  rename set_driving_cell ""
  rename set_driving_cell_sdc set_driving_cell
  set_propagated_clock [all_clocks]

  # extracted parasitics
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set wired 1; break }
  }
  if {$wired} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "spef $corner: extracted, $::env(SPEF)"
  } elseif {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"} {
    # Trials before detailed routing only: a database without wires gets the global
    # router's estimate. Such a SPEF and the models from it are never handed off.
    set_wire_parasitics
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
    puts "spef $corner: ESTIMATED from global routing, not for hand-off, $::env(SPEF)"
  } else {
    error "[file tail $::env(IN)] has no routed wires to extract"
  }
  read_spef $::env(SPEF)

  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIBERTY)
  puts "liberty $corner: $::env(LIBERTY)"
  stage_report "views $corner"

} else {
  error "VIEW is '$view', not abstract or timing"
}
