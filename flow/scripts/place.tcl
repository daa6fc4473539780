# ============================================================================
# place.tcl
# Global placement, scan chains, repair, detailed placement
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/area.tcl

load_stage pdn
read_libraries slow
read_constraints flow

# Global placement. The placer has no seed: at a fixed thread count its
# result repeats exactly. In timing-driven mode it keeps the buffers and
# sizes of its own repair rounds.
set place_args [list -density $place_density]
if {$timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
report_area $stage_dir/area_global.txt
source_level place_global 0

# Scan chains and ties by location. A level with scan_chains set to 0
# leaves its scan flip-flops unstitched.
if {$scan_chains > 0} {
  source $flow_dir/scripts/scan_chains.tcl
}
source $flow_dir/scripts/ties.tcl

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell [lindex $buffer_cell 0]
foreach {setting value} {place_slew_margin 0 place_setup_margin 0.0} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
# Cells named in place_dont_use are barred from this stage's repair only,
# and free again for the tree's hold repair and later stages
set place_barred {}
if {[info exists place_dont_use]} {
  foreach name $place_dont_use {
    if {[info exists repair_dont_use] && [lsearch -exact $repair_dont_use $name] >= 0} {
      error "place_dont_use: $name is already barred from every repair (repair_dont_use)"
    }
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      error "place_dont_use: $name is not a library cell"
    }
    lappend place_barred {*}$cells
  }
  set_dont_use $place_barred
}
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin

# Legal placement and setup repair
legalize
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -setup_margin $place_setup_margin
  if {[remove_buffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffering
  }
  legalize
}
if {[llength $place_barred] > 0} {
  unset_dont_use $place_barred
}
optimize_mirroring
check_placement -verbose
source_level place_detail 0

# Supplies of the cells added here
global_connect

# Reports
estimate_parasitics -placement
report_timing_summary timing
report_endpoint_slacks timing
report_area $stage_dir/area.txt
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
