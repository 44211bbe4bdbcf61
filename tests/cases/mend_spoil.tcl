# The guard of the ECO's mending session (check_flavours_only in flow/eco_swaps.tcl) on a
# routed database, spoilt one way at a time: each spoil must fail with its own message, and
# a plain flavour swap must pass.
source [file join [file dirname [info script]] .. .. flow checks.tcl]
source [file join [file dirname [info script]] .. .. flow eco_swaps.tcl]
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# the first cell of a master, and a routed signal net
proc first_of {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { return $inst }
  }
  error "no cell of $master"
}
set wired_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set wired_net $net; break }
}
if {$wired_net eq ""} { error "no routed net in $::env(IN)" }

set failures 0
proc expect {label pattern frozen} {
  global masters wired failures
  if {[catch {check_flavours_only $masters $wired $frozen} message]} {
    if {[regexp $pattern $message]} {
      puts "spoil $label: failed as it should ($message)"
    } else {
      puts "spoil $label: failed with another message ($message)"
      incr failures
    }
  } elseif {$pattern eq ""} {
    puts "spoil $label: passed as it should ($message cells changed)"
  } else {
    puts "spoil $label: PASSED, the guard missed it"
    incr failures
  }
}
proc snapshot_now {} {
  global masters wired
  set masters [cell_masters]
  set wired [routed_nets]
}

snapshot_now
set inst [first_of BUFx2_ASAP7_75t_L]
$inst swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
expect "flavour swap" "" {}

snapshot_now
$inst swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
expect "resize" "changed from BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_L" {}

snapshot_now
set inst [first_of BUFx2_ASAP7_75t_L]
$inst swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
expect "frozen" "changed frozen cell" [dict create [$inst getName] 1]

snapshot_now
odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] mend_spoil_added
expect "added" "added mend_spoil_added" {}

snapshot_now
odb::dbInst_destroy [$block findInst mend_spoil_added]
expect "removed" "removed cells" {}

snapshot_now
odb::dbWire_destroy [$wired_net getWire]
expect "wire" "nets lost their wires" {}

if {$failures} { error "$failures spoils were not caught as they should be" }
puts "mend guard: every spoil failed, the flavour swap passed"
