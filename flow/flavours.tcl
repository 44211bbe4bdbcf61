# The slow threshold flavour. Only the ECO stages bring it in: an RVT twin slows a cell on a
# hold path and keeps its pins and wires, so that a hold repair needs no new routing. Every
# later session that reads a database holding such cells reads the flavour too. Sourced
# after flow/common.tcl (or flow/config.tcl, for the file names alone).
set vt_slow RVT
set slow_cell_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set slow_cell_gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds

# the flavour's cell abstracts, unless the database holds them already
proc read_slow_lef {} {
  global slow_cell_lef
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $slow_cell_lef
  }
}

# the flavour's timing for each corner of the session, or for one library corner
proc read_slow_liberty {{library_corner ""}} {
  global corners corner_lib vt_slow
  if {$library_corner ne ""} {
    foreach lib [cell_libs $library_corner $vt_slow] { read_liberty $lib }
    return
  }
  foreach corner $corners {
    foreach lib [cell_libs $corner_lib($corner) $vt_slow] { read_liberty -corner $corner $lib }
  }
}
