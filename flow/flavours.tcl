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

# The flavour's Liberty files at one library corner. The kit holds two SIMPLE files for RVT
# at FF (nldm_211120 and nldm_250407), and sign-off reads the first; so does the flow, which
# in run R11 read both.
proc slow_libs {library_corner} {
  global vt_slow
  set chosen {}
  foreach file [lsort [cell_libs $library_corner $vt_slow]] {
    regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $file] -> group
    if {![dict exists $chosen $group]} { dict set chosen $group $file }
  }
  return [dict values $chosen]
}

# the flavour's timing for each corner of the session, or for one library corner
proc read_slow_liberty {{library_corner ""}} {
  global corners corner_lib
  if {$library_corner ne ""} {
    foreach lib [slow_libs $library_corner] { read_liberty $lib }
    return
  }
  foreach corner $corners {
    foreach lib [slow_libs $corner_lib($corner)] { read_liberty -corner $corner $lib }
  }
}
