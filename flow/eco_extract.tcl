source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The first session of the ECO stage: the routed database is extracted with the kit's rules,
# and only the parasitics are written. The extractor puts every wire of the database in
# order, and a database written after it (as the ECO stage did up to run R12) came out of
# the GDS merge with 35 M2 shapes missing (KLayout: "Joining path ... short-edged
# segments") and tens of thousands of V1 enclosure markers at sign-off. The database itself
# is therefore never written after an extraction.
set folder [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]
read_db $::env(IN)
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $folder ${name}_routed.spef]
write_spef $spef
puts "spef: $spef"
stage_report eco_extract
