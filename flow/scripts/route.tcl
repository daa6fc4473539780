# ============================================================================
# route.tcl
# Boundary antennas, fill, global and detailed routing
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl

load_stage cts
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints flow

# An antenna diode beside the first gate of every input. The block's
# abstract carries no antenna values, so the top's long wires into these
# pins would otherwise go unchecked.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_pin [[lindex [$diode_master getMTerms] 0] getName]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
      [$diode findITerm $diode_pin] connect $net
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
      incr diodes
      break
    }
  }
}
puts "Port antenna diodes: $diodes"

# Hardened blocks' abstracts carry no antenna values either: a diode beside
# each block input, and beside each gate that a block output drives
if {[info exists blocks]} {
  set block_diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
        continue
      }
      set spots {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend spots [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend spots [[$other getInst] getLocation]
          }
        }
      }
      foreach spot $spots {
        set diode [odb::dbInst_create $block $diode_master "block_diode_$block_diodes"]
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation {*}$spot
        $diode setPlacementStatus PLACED
        incr block_diodes
      }
    }
  }
  puts "Block antenna diodes: $block_diodes"
}
legalize
global_connect

# Global routing. Overflow left in a few gcells goes to the detailed
# router, whose result the checks judge; congestion.rpt lists them.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level may route its most critical nets first (route_critical_nets, a
# percentage of the nets), so that congestion detours fall on others
set critical_option {}
if {[info exists route_critical_nets] && $route_critical_nets > 0} {
  set critical_option [list -critical_nets_percentage $route_critical_nets]
}
# Nothing is written when no gcell overflows, so an earlier report goes
file delete $stage_dir/congestion.rpt
global_route -congestion_iterations 40 -allow_congestion {*}$critical_option \
  -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary timing_global
report_endpoint_slacks timing_global

# Hold repair on global-route parasitics, so that the ECO after extraction
# has only the last misses to mend. Setup reads pessimistic here and is
# left to the ECO.
if {![info exists route_hold_repair] || $route_hold_repair} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  legalize
  global_connect
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary timing_global_repaired

# Trial runs stop here (ROUTE_GLOBAL_ONLY=1, outside make): ideas are
# judged on the congestion report and the global-route timing that the
# detailed router will follow
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  write_db $stage_dir/global.odb
  exit
}

# Fill before detailed routing, without decap cells
filler_placement $fill_cells
global_connect

if {![info exists droute_end_iter]} {
  set droute_end_iter 64
}
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $droute_end_iter -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
save_stage
