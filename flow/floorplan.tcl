source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core from the synthesised area, macros counted
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

# height in steps of 2.16 um (8 rows, 45 M4 tracks), width in steps of 0.432 um (8 sites, 9 M5 tracks)
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
set core_width [expr {round($core_height * $aspect_ratio / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilisation %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macros by master and instance name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> key]} { dict set found $key $inst }
  }
  return $found
}

set tags [find_macros fakeram_256x128 {u_tag([0-3])[./]u_ram$}]
set descriptors [find_macros fakeram_256x64 {u_desc([0-3])[./]u_ram$}]
set headers [find_macros fakeram_256x64 {u_uhdr_(lo|hi)[./]u_ram$}]
set overflow [find_macros fakeram7_256x256 {u_ovf([01])[./]u_ram$}]
foreach {name found expected} [list tag $tags 4 descriptor $descriptors 4 header $headers 2 overflow $overflow 2] {
  if {[dict size $found] != $expected} {
    error "found [dict size $found] $name SRAMs, expected $expected"
  }
}

# pairs face each other across a channel: the left one mirrored, so that both pin edges face it
proc place_pair {left right x y} {
  global macro_channel
  set width [expr {[[$left getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $macro_channel}] $y] -orientation R0
  return [list [expr {$x + $width}] [expr {$x + $width + $macro_channel}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set narrow 16.72
set wide 33.25
set tall 84.0
set short 42.0
set pair_narrow [expr {2 * $narrow + $macro_channel}]
set pair_wide [expr {2 * $wide + $macro_channel}]

# columns: MAC logic to the west, ways 0-1 and 2-3, overflow and unexpected list, host logic to the east
set spare [expr {$core_width - 2 * $pair_narrow - $pair_wide}]
if {$spare < 40} {
  error "core width $core_width leaves $spare um beside the SRAM columns"
}
set way01_x [snap [expr {$core_left + 0.30 * $spare}] $site_width]
set way23_x [snap [expr {$way01_x + $pair_narrow + 0.15 * $spare}] $site_width]
set overflow_x [snap [expr {$way23_x + $pair_narrow + 0.15 * $spare}] $site_width]
set header_x [snap [expr {$overflow_x + ($pair_wide - $pair_narrow) / 2}] $site_width]

set channels {}
lappend channels [concat [place_pair [dict get $tags 0] [dict get $tags 1] $way01_x [expr {$core_top - $tall}]] $core_top $tall]
lappend channels [concat [place_pair [dict get $tags 2] [dict get $tags 3] $way23_x [expr {$core_top - $tall}]] $core_top $tall]
lappend channels [concat [place_pair [dict get $headers lo] [dict get $headers hi] $header_x [expr {$core_top - $short}]] $core_top $short]
lappend channels [concat [place_pair [dict get $descriptors 0] [dict get $descriptors 1] $way01_x $core_bottom] [expr {$core_bottom + $short}] $short]
lappend channels [concat [place_pair [dict get $descriptors 2] [dict get $descriptors 3] $way23_x $core_bottom] [expr {$core_bottom + $short}] $short]
lappend channels [concat [place_pair [dict get $overflow 0] [dict get $overflow 1] $overflow_x $core_bottom] [expr {$core_bottom + $tall}] $tall]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# channels between partners stay at half density for compare logic and hold buffers
foreach channel $channels {
  lassign $channel x1 x2 y_top height
  create_blockage -region [list $x1 [expr {$y_top - $height}] $x2 $y_top] -max_density $channel_density
}

# pins by edge
source [file join [file dirname [info script]] pins.tcl]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source [file join [file dirname [info script]] power_grid.tcl]

source [file join [file dirname [info script]] checks.tcl]
check_macros
check_supplies

report_cells
write_db $::env(OUT)
stage_report floorplan
