# ============================================================================
# views.tcl
# Abstract and timing view of the finished block, one corner
# ============================================================================
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The SDC is read without its driving cells, which
# write_timing_model would count into every arc.
source [file join $::env(FLOW_DIR) scripts load.tcl]

set corner $::env(VIEW_CORNER)
load_stage eco
read_libraries $corner
set ::clock_tree_built 1
set ::lane_view_sdc 1
read_constraints func

set rcx_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${top}_$corner.spef
read_spef $stage_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $stage_dir/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
}
