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

# The routed database and DEF as they stand
write_db $stage_dir/$top.odb.tmp
write_def $stage_dir/$top.def

# Extracted parasitics with the kit's rules, from a session of its own
# (extract.tcl), so that this database keeps the router's patch wires
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
  $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
read_corner_spef $stage_dir/routed.spef {slow fast}

# Nets that extraction found starting at no pin (extract.tcl)
proc read_open_nets {path} {
  if {![file exists $path]} {
    error "ECO: extraction wrote no list of open nets ($path)"
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}
set open_nets [read_open_nets $stage_dir/routed_open.txt]
puts "ECO: [llength $open_nets] nets of the routed database start at no pin"

# A net's pins, as instance/pin and port names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Detailed routing of the nets without wires. The router can leave a net
# open (DRT-0206, "pin not visited"): in the make signoff runs of commits
# 8a9a7ff, 4231a58 and da0c1a7 the top's first antenna round left the
# 2-pin net _11989_ open. It names such nets only on standard output, which
# this stage's log receives (the logger's own copy does not), so the log is
# read from where it stood. Each open net loses its wires, as do the nets of
# the cells within 3 um of its pins, and diodes of this round within 5 um of
# those pins are taken out again (a diode there can leave a pin without
# access); the router then runs again, at most three times.
proc route_eco {label diodes} {
  global stage_dir block dbu
  set log [file join $stage_dir [file tail $stage_dir].log]
  if {![file exists $log]} {
    error "$label: stage log $log not found"
  }
  for {set attempt 0} {1} {incr attempt} {
    set offset [file size $log]
    if {![catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$attempt == 3} {
      error "$label: detailed routing failed $attempt times, last: $message"
    }
    flush stdout
    after 1000
    set handle [open $log]
    seek $handle $offset
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline -line -- {checkConnectivity break, net (\S+)} $text] {
      lappend names $name
    }
    foreach {match name} [regexp -all -inline -line -- {^Error: (\S+) [0-9]+ pins? not visited} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "$label: $message, and no open net named in $log after byte $offset"
    }
    set reach [expr {3 * $dbu}]
    set diode_reach [expr {5 * $dbu}]
    set boxes {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$label: open net $name is not in the database"
      }
      foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
    set cleared 0
    set removed 0
    set kept {}
    foreach diode $diodes {
      set box [$diode getBBox]
      set near 0
      foreach pin_box $boxes {
        if {[$box xMax] + $diode_reach >= [$pin_box xMin] && [$box xMin] - $diode_reach <= [$pin_box xMax] &&
            [$box yMax] + $diode_reach >= [$pin_box yMin] && [$box yMin] - $diode_reach <= [$pin_box yMax]} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend kept $diode
        continue
      }
      foreach iterm [$diode getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $diode
      incr removed
    }
    set diodes $kept
    incr cleared [clear_beside $names]
    puts "$label: $message on [join $names {, }]; $removed diodes beside them taken out, wires taken off $cleared nets, routing again"
  }
}

# Wires off the named nets and off every net of the cells within 3 um of
# their pins, whose pin access may change; returns how many nets lost them
proc clear_beside {names} {
  global block dbu
  set reach [expr {3 * $dbu}]
  set boxes {}
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clear_beside: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach pin_box $boxes {
      if {[$box xMax] + $reach >= [$pin_box xMin] && [$box xMin] - $reach <= [$pin_box xMax] &&
          [$box yMax] + $reach >= [$pin_box yMin] && [$box yMin] - $reach <= [$pin_box yMax]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

report_timing_summary timing_routed
report_endpoint_slacks timing_routed

# One repair round when extraction shows a miss: fill out, incremental
# global route, repair with cells that were not touched held in place, and
# a detailed route of only the nets that changed. Wires come off the nets
# of new, resized and moved cells, of their neighbours within 3 um (whose
# pin access may change: DRT-1231 on untouched nets otherwise), and of the
# macros' and ports' nets, whose slanted access wires at off-grid pins the
# router rejects on reading them back (DRT-1010). Taking every wire off
# instead cost the lane 59 minutes of detailed routing against 6.
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  # Nets that repair changes lose their extracted parasitics, and were then
  # timed with no wire at all (EST-0027): the lane's repair read +0.025 ns
  # and the rerouted design -0.279 ns (make signoff run of commit 8ae079f).
  # With the source set to placement (eco_parasitics_source), each changed
  # net gets the placement estimate and every other net keeps its
  # extraction. The source named detailed_routing stops repair_design on
  # this database (RSZ-0074), and at the top the placement source stopped
  # repair_timing with GRT-0703 on a net at a lane pin (release run of
  # commit b2d5b38); that came from buffer removal, which the top now skips
  # (below), and the top takes the placement source too.
  if {[info exists eco_parasitics_source]} {
    est::set_parasitics_src $eco_parasitics_source
  }
  # Margins: sign-off found the lane's port paths 0.32 ns and its bank
  # address slews 1.4 ns worse than this stage's own extraction read them,
  # so slew, capacitance and setup are repaired with room to spare
  #
  # Cells named in eco_dont_use are barred from slew, capacitance, fanout
  # and setup repair, and released for hold repair. In the top trial of
  # commit 0415ae0 fanout repair split the 13-load enable net of row
  # setup's first ring gate with two sg13g2_buf_1, one of them on 188 fF;
  # the path went from +0.438 ns on the routed extraction to -1.238 ns.
  set eco_barred {}
  if {[info exists eco_dont_use]} {
    foreach name $eco_dont_use {
      if {[info exists repair_dont_use] && [lsearch -exact $repair_dont_use $name] >= 0} {
        error "eco_dont_use: $name is already barred from every repair (repair_dont_use)"
      }
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells] == 0} {
        error "eco_dont_use: $name is not a library cell"
      }
      lappend eco_barred {*}$cells
    }
    set_dont_use $eco_barred
  }
  # Buffer removal merges the global routes of a buffer's two nets, and at
  # the top that merge stopped repair with GRT-0703 on a net at a lane pin
  # once the changed nets had the placement source; eco_skip_buffer_removal
  # leaves buffers in place there
  set setup_options [list -setup -repair_tns 100 -setup_margin $eco_setup_margin]
  if {[info exists eco_skip_buffer_removal] && $eco_skip_buffer_removal} {
    lappend setup_options -skip_buffer_removal
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing {*}$setup_options
  # Rebuffer chains, as after placement and the tree: in the lane trial of
  # commit ca445e5 this repair strung nine sg13g2_buf_2, each driving the
  # next within 50 um, on the stepper to footprint path (1.1 ns of it)
  if {[remove_buffer_chains] > 0} {
    repair_timing {*}$setup_options -skip_buffering
  }
  if {[llength $eco_barred] > 0} {
    unset_dont_use $eco_barred
  }
  repair_timing -hold -hold_margin $hold_margin
  # Hold cells can drive long wires (a delay cell on a bank's write
  # address): their slews are repaired again after them
  if {[llength $eco_barred] > 0} {
    set_dont_use $eco_barred
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  if {[llength $eco_barred] > 0} {
    unset_dont_use $eco_barred
  }
  # That slew repair can speed a hold path up again: in the top trial after
  # commit 02e6e1a it put an sg13g2_buf_8 on the hold cells of scan_in[0],
  # which then missed hold by 0.093 ns at the fast corner once rerouted.
  # Hold is repaired once more after it.
  repair_timing -hold -hold_margin $hold_margin
  report_timing_summary timing_repaired
  report_endpoint_slacks timing_repaired
  # Cells that repair left as they were are locked through legalization
  # and antenna repair, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  global_connect
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed cells, and their neighbours through a grid of 20 um squares
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    dict set touched [$inst getName] 1
  }
  set square [expr {20 * $dbu}]
  set reach  [expr {3 * $dbu}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict lappend grid [list [expr {$x / $square}] [expr {$y / $square}]] $inst
    }
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set gx [expr {[$box xMin] / $square}]
    set gy [expr {[$box yMin] / $square}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
        if {![dict exists $grid $key]} {
          continue
        }
        foreach near [dict get $grid $key] {
          set near_box [$near getBBox]
          if {[$near_box xMax] + $reach >= [$box xMin] && [$near_box xMin] - $reach <= [$box xMax] &&
              [$near_box yMax] + $reach >= [$box yMin] && [$near_box yMin] - $reach <= [$box yMax]} {
            dict set touched [$near getName] 1
          }
        }
      }
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # Ports, and nets whose pins changed: buffers taken out (their loads
    # join the driver's net) and swapped pins on cells that stayed as they
    # were (an open on the lane in a run that missed them)
    set take [expr {[llength [$net getBTerms]] > 0 || ![dict exists $pins_before [$net getName]] ||
                    [dict get $pins_before [$net getName]] ne [net_pins $net] ||
                    [lsearch -exact $open_nets [$net getName]] >= 0}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $touched [$inst getName]] || [[$inst getMaster] isBlock]} {
        set take 1
        break
      }
    }
    if {$take} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: [llength $changed] cells changed, [dict size $touched] with neighbours; wires taken off $cleared nets"
  route_eco "repair round" {}

  # Antenna repair on the routed wires, then the router again on the
  # touched nets, in the same session; every other cell is locked, so that
  # placing the diodes moves no cell under its wires
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    # Nets of the cells beside each new diode are routed again whole: the
    # router, keeping their routed wires, left one such net open at the
    # top (DRT-0206 on _11989_ at place11730/A, make signoff run of commit
    # 8a9a7ff). The repair itself takes the diodes' own nets off.
    set rerouted 0
    set diodes 0
    set new_diodes {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      incr diodes
      lappend new_diodes $inst
      set box [$inst getBBox]
      set gx [expr {[$box xMin] / $square}]
      set gy [expr {[$box yMin] / $square}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
          if {![dict exists $grid $key]} {
            continue
          }
          foreach near [concat [list $inst] [dict get $grid $key]] {
            set near_box [$near getBBox]
            if {[$near_box xMax] + $reach < [$box xMin] || [$near_box xMin] - $reach > [$box xMax] ||
                [$near_box yMax] + $reach < [$box yMin] || [$near_box yMin] - $reach > [$box yMax]} {
              continue
            }
            foreach iterm [$near getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
              }
            }
          }
        }
      }
    }
    puts "Antenna round $round: $diodes diodes, wires taken off $rerouted nets beside them"
    route_eco "antenna round $round" $new_diodes
  }
  filler_placement $fill_cells
  global_connect
  set open_nets {}
} else {
  puts [format "ECO: setup %.3f ns, hold %.3f ns, nothing to repair" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns]]
  file copy -force $build_dir/route/drc.rpt $stage_dir/drc.rpt
  file copy -force $stage_dir/routed.spef $stage_dir/$top.spef
}

# Open nets. Each saved database is extracted in a session of its own
# (extract.tcl), and a net whose wires start at no pin is rerouted with the
# nets beside its pins, at most three times. The release run of 4a812a9
# left two lane nets open after the ECO round's reroute (their Metal1 at a
# flip-flop's Q did not reach a resized nor2's pins) with no router error;
# sign-off's routing, LVS and parasitics checks each found them.
set extract_needed $eco_wanted
for {set round 1} {1} {incr round} {
  if {$extract_needed} {
    write_db $stage_dir/$top.odb.tmp
    write_def $stage_dir/$top.def
    exec env EXTRACT_DB=$stage_dir/$top.odb.tmp EXTRACT_SPEF=$stage_dir/$top.spef \
      EXTRACT_OPEN=$stage_dir/open_nets.txt \
      [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
      $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
    set open_nets [read_open_nets $stage_dir/open_nets.txt]
    read_corner_spef $stage_dir/$top.spef {slow fast}
  }
  if {[llength $open_nets] == 0} {
    break
  }
  if {$round > 3} {
    error "ECO: nets still start at no pin after three reroutes: [join $open_nets {, }]"
  }
  set cleared [clear_beside $open_nets]
  puts "ECO: open nets round $round: [join $open_nets {, }]; wires taken off $cleared nets, routing again"
  route_eco "open nets round $round" {}
  set extract_needed 1
}
check_antennas -report_file $stage_dir/antenna.rpt

# Final reports
report_timing_summary timing
report_endpoint_slacks timing
report_area $stage_dir/area.txt
file rename -force $stage_dir/$top.odb.tmp $stage_dir/$top.odb
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $stage_dir/$top.v
