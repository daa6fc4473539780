# ============================================================================
# extract.tcl
# Parasitics of the routed database, in a session of its own
# ============================================================================
# Called by the ECO stage. Extraction drops the router's patch wires from
# the database in memory, and an incremental detailed route on that
# database found over 100,000 violations where the wires had been clean.
# The ECO stage therefore reads these parasitics and keeps its database
# whole.
source [file join $::env(FLOW_DIR) scripts load.tcl]

load_stage route
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/routed.spef
