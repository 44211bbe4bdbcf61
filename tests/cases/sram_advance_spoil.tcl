# The ECO's SRAM advance guard (report_sram_advances in flow/eco_common.tcl) on a database
# with one SRAM's clock pin moved onto the net of a register leaf, where the SRAM arrives
# with the registers: the guard must name that SRAM and no other that it passed before.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow checks.tcl]
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

set before [report_sram_advances "as read"]

# the SRAM first in the database, and the net of the first register leaf
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram $inst; break }
}
if {$sram eq ""} { error "no SRAM in $::env(IN)" }
set leaf [sta::sta_to_db_pin [lindex [register_clock_pins clk_core] 0]]
set pin [$sram findITerm clk]
$pin disconnect
$pin connect [$leaf getNet]
estimate_parasitics -placement
puts "spoil: [$sram getName]/clk on [[$leaf getNet] getName]"

set after [report_sram_advances "spoilt"]
set named [lmap entry $after { lindex $entry 0 }]
set short_before [lmap entry $before { lindex $entry 0 }]
if {[$sram getName] ni $named} { error "the guard passed [$sram getName] clocked from a register leaf" }
foreach name $named {
  if {$name ne [$sram getName] && $name ni $short_before} { error "the guard named $name, which the spoil did not touch" }
}
puts "sram advance guard: failed on [$sram getName] as it should ([join $after {, }])"
