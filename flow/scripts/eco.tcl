# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics, final netlist
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/area.tcl

load_stage route
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints flow

# The routed database and DEF as they stand: extraction drops the router's
# patches, so both are written before it
write_db $stage_dir/$top.odb.tmp
write_def $stage_dir/$top.def

# Extracted parasitics with the kit's rules
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules

# The timer sees extracted parasitics only once they are read back
proc read_extracted {} {
  global stage_dir top
  write_spef $stage_dir/$top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$top.spef
  }
}
read_extracted
report_timing_summary timing_routed

# One repair round when extraction shows a miss: fill out, incremental
# global route, repair, then every signal wire off and a detailed route
# from the guides. Keeping the old wires failed: the router rejects its own
# slanted access wires at off-grid pins on reading them back (DRT-1010) and
# finds pins of untouched cells without access (DRT-1231).
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set antenna_nets [check_antennas -report_file $stage_dir/antenna_routed.rpt]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "ECO: $antenna_nets antenna nets, $slew_misses slew and $cap_misses capacitance misses"
foreach {setting value} {eco_slew_margin 0 eco_setup_margin 0.0} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
set eco_wanted [expr {$setup_wns < 0 || $hold_wns < 0 || $antenna_nets > 0 || $slew_misses > 0 || $cap_misses > 0}]
if {$eco_wanted && [info exists eco_repair] && !$eco_repair} {
  puts "ECO: repair turned off for this level"
  set eco_wanted 0
}
if {$eco_wanted} {
  puts [format "ECO: setup %.3f ns, hold %.3f ns, repairing" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns]]
  remove_fillers
  global_route -start_incremental
  # Margins: sign-off found the lane's port paths 0.32 ns and its bank
  # address slews 1.4 ns worse than this stage's own extraction read them,
  # so slew, capacitance and setup are repaired with room to spare
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  # Hold cells can drive long wires (a delay cell on a bank's write
  # address): their slews are repaired again after them
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  legalize
  global_connect
  global_route -end_incremental -allow_congestion
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: wires taken off $cleared nets"
  estimate_parasitics -global_routing
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1

  # Antenna repair on the routed wires, then the router again on the
  # touched nets, in the same session
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
  }
  filler_placement $fill_cells
  global_connect
  write_db $stage_dir/$top.odb.tmp
  write_def $stage_dir/$top.def
  extract_parasitics -ext_model_file $rcx_rules
  read_extracted
} else {
  puts [format "ECO: setup %.3f ns, hold %.3f ns, nothing to repair" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns]]
  file copy -force $build_dir/route/drc.rpt $stage_dir/drc.rpt
}
check_antennas -report_file $stage_dir/antenna.rpt

# Final reports
report_timing_summary timing
report_area $stage_dir/area.txt
file rename -force $stage_dir/$top.odb.tmp $stage_dir/$top.odb
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $stage_dir/$top.v
