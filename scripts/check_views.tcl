source [file join [file dirname [info script]] results.tcl]

set top $::env(TOP)
set files $::env(VIEW_FILES)
if {![llength $files]} {
  puts "FAIL  no views named"
  exit 1
}

# every view present and not empty
foreach file $files {
  if {![file exists $file]} {
    result 0 "$file is missing"
  } elseif {[file size $file] == 0} {
    result 0 "$file is empty"
  } else {
    result 1 "$file, [file size $file] bytes"
  }
}

proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} { lappend names [[$libraries next] name] }
  $libraries finish
  return $names
}

# A truncated model stops the reader. The block must have its clock, a bit of a bus and
# timing arcs.
set required_pins [list clk_core {mac_tdata[0]}]
foreach file [lsearch -all -inline -glob $files *.lib] {
  if {![file exists $file] || [file size $file] == 0} continue
  set before [library_names]
  if {[catch {read_liberty $file} message]} {
    result 0 "$file does not read: $message"
    continue
  }
  set added [lmap name [library_names] { if {$name in $before} continue; set name }]
  if {[llength $added] != 1} {
    result 0 "$file adds the libraries '$added', not one"
    continue
  }
  set cell [[sta::find_liberty $added] find_liberty_cell $top]
  if {$cell eq "NULL"} {
    result 0 "$file has no cell $top"
    continue
  }

  set pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { $members next; incr pins }
      $members finish
    } else {
      incr pins
    }
  }
  $ports finish
  set arcs [llength [$cell timing_arc_sets]]
  set missing [lmap name $required_pins { if {[$cell find_liberty_port $name] ne "NULL"} continue; set name }]
  set figure "$file: cell $top in $added, $pins pins, $arcs timing arc sets"
  if {[llength $missing]} {
    result 0 "$figure, without [join $missing {, }]"
  } else {
    result [expr {$arcs > 0}] "$figure, [join $required_pins {, }] among them"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
