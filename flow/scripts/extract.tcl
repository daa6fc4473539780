# ============================================================================
# extract.tcl
# Parasitics of the routed database, in a session of its own
# ============================================================================
# Called by the ECO stage. Extraction drops the router's patch wires from
# the database in memory, and an incremental detailed route on that
# database then finds violations where the wires are clean. The ECO stage
# therefore reads these parasitics and keeps its database whole.
source [file join $::env(FLOW_DIR) scripts load.tcl]

# The database and the SPEF may be named by EXTRACT_DB and EXTRACT_SPEF
# (the ECO stage's own database before it is saved). Nets whose wires do
# not start at a pin (RCX-0114) are written, one a line, to EXTRACT_OPEN:
# a net that the router leaves open without an error draws this warning
# and no other.
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
} else {
  load_stage route
}
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$stage_dir/routed.spef"}]
set open_file [expr {[info exists ::env(EXTRACT_OPEN)] ? $::env(EXTRACT_OPEN) : "$stage_dir/routed_open.txt"}]
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
utl::teeStringBegin
extract_parasitics -ext_model_file $rcx_rules
set messages [utl::teeStringEnd]
set open_nets {}
foreach {match name} [regexp -all -inline -line -- {RCX-0114\] Net [0-9]+ (\S+) does not start from} $messages] {
  lappend open_nets $name
}
set handle [open $open_file w]
foreach name [lsort -unique $open_nets] {
  puts $handle $name
}
close $handle
puts "extract: [llength [lsort -unique $open_nets]] nets whose wires start at no pin, listed in $open_file"
write_spef $spef
