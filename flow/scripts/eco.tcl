# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics, final netlist
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/area.tcl
source $flow_dir/scripts/reroute.tcl

load_stage clock_eco
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints flow

# The routed database and DEF as they stand
write_db $stage_dir/$top.odb.tmp
write_def $stage_dir/$top.def

# Extracted parasitics of this database, which the clock ECO stage wrote
# from a session of its own (extract.tcl), so that the database keeps the
# router's patch wires
foreach name {routed.spef routed_open.txt drc.rpt} {
  file copy -force $build_dir/clock_eco/$name $stage_dir/$name
}
read_corner_spef $stage_dir/routed.spef {slow fast}

set open_nets [read_open_nets $stage_dir/routed_open.txt]
puts "ECO: [llength $open_nets] nets of the routed database start at no pin"

# One antenna round on the routed wires: diodes from the repair with every
# placed cell locked, so that placing them moves no cell under its wires,
# then the router again on the touched nets. Nets of the cells beside each
# new diode are routed again whole: the router, keeping their routed wires,
# can leave such a net open (DRT-0206). The repair itself takes the diodes'
# own nets off. Returns 0 when no net is over the rule.
proc diode_round {round} {
  global block square reach grid antenna_cell
  if {[check_antennas] == 0} {
    return 0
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
  # Its incremental global route may leave a gcell over by a track: with
  # the guides marked congested, the next detailed route stops at once
  # (DRT-0352, input route guides are congested), so congestion is allowed
  # here as in the repair round's own antenna repair
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
  return 1
}

# Gate pins (instance/pin) that an antenna report gives as violated
proc antenna_gates {path} {
  if {![file exists $path]} {
    error "antenna_gates: no antenna report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set gates {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        error "antenna_gates: a violated layer before any pin in $path"
      }
      lappend gates $pin
    }
  }
  return [lsort -unique $gates]
}

# Buffers beside gates that the diode rounds leave over the antenna rule,
# such as a long Metal2 wire whose diodes join it only through Metal3. The
# buffer's input, with a much larger gate area, ends the long wire instead;
# the gate keeps a short one. The buffer goes on the nearest free row
# position (a legalizer run with every other cell locked leaves it where it
# is inserted), the incremental global route gives both nets guides, and
# the nets beside their pins are routed again. The estimator is brought up
# to date first: the session's second incremental global route otherwise
# stops with EST-0104 (inconsistent parasitics state), since the diode
# rounds change nets after the first.
set antenna_buffer_cell sg13g2_buf_8
proc antenna_buffers {left report} {
  global block dbu antenna_buffer_cell
  set gates [antenna_gates $report]
  if {[llength $gates] == 0} {
    error "ECO: $left antenna nets left, and no violated gate read from $report"
  }
  set master [[ord::get_db] findMaster $antenna_buffer_cell]
  if {$master eq "NULL"} {
    error "ECO: antenna buffer cell $antenna_buffer_cell not in the libraries"
  }
  set in_pin ""
  set out_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set in_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set out_pin [$mterm getName]
    }
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set nets {}
  set index 0
  foreach gate $gates {
    set split [string last / $gate]
    set name [string range $gate 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: the instance of antenna gate $gate is not in the database"
    }
    set iterm [$inst findITerm [string range $gate [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: antenna gate $gate is not a connected pin in the database"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set spot [free_spot $master $x $y]
    if {[llength $spot] == 0} {
      error "ECO: no free row position within 40 um of antenna gate $gate"
    }
    while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    set short [odb::dbNet_create $block antenna_net_$index]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm $in_pin] connect $net
    [$buffer findITerm $out_pin] connect $short
    lassign $spot spot_x spot_y orient
    $buffer setOrient $orient
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus PLACED
    lappend nets [$net getName] [$short getName]
    puts [format "ECO: antenna buffer %s at (%.2f, %.2f) um for %s on %s" [$buffer getName] \
      [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}] $gate [$net getName]]
    incr index
  }
  global_connect
  global_route -end_incremental -allow_congestion
  set cleared [clear_beside $nets]
  puts "ECO: $left antenna nets left after the diode rounds; [llength $gates] buffers, wires taken off $cleared nets"
  route_eco "antenna buffers" {}
}

report_timing_summary timing_routed
report_endpoint_slacks timing_routed

# The kit's wire capacitance for estimates (its setRC.tcl), scaled in each
# corner named in SCALES (corner factor ...): set_wire_rc and set_layer_rc
# with a capacitance are applied again with -corner. Resistance and vias
# stay as load.tcl left them. A line that names a capacitance and does not
# parse stops the stage.
proc scale_estimate_capacitance {scales} {
  set handle [open $::platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  set applied 0
  foreach line $lines {
    if {![regexp {^\s*(set_wire_rc|set_layer_rc)\s+(.*\S)\s*$} $line -> command arguments] ||
        [lsearch -exact $arguments -capacitance] < 0} {
      continue
    }
    set at [lsearch -exact $arguments -capacitance]
    set value [lindex $arguments [expr {$at + 1}]]
    if {[lsearch -exact $arguments -corner] >= 0 || [lsearch -exact $arguments -via] >= 0 ||
        ![string is double -strict $value]} {
      error "scale_estimate_capacitance: cannot scale '$line'"
    }
    dict for {corner factor} $scales {
      $command {*}[lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] [expr {$value * $factor}]] \
        -corner $corner
    }
    incr applied
  }
  if {$applied == 0} {
    error "scale_estimate_capacitance: no wire capacitance in $::platform_dir/setRC.tcl"
  }
  puts "ECO: estimate wire capacitance scaled ($scales), $applied settings"
}

# One repair round when extraction shows a miss: fill out, incremental
# global route, repair with cells that were not touched held in place, and
# a detailed route of only the nets that changed. Wires come off the nets
# of new, resized and moved cells, of their neighbours within 3 um (whose
# pin access may change: DRT-1231 on untouched nets otherwise), and of the
# macros' and ports' nets, whose slanted access wires at off-grid pins the
# router rejects on reading them back (DRT-1010). Taking every wire off
# instead makes the lane's detailed route about ten times as long.
#
# The round repeats on the new extraction while it still shows a miss, at
# most eco_rounds times: routing the neighbours of changed cells again can
# lengthen a net that repair left alone and turn its slack negative. Rounds
# after the first remove no buffer: a cell destroyed after the session's
# first detailed route crashes the next route (signal 11).
# Settings that reach this stage alone (the level's eco.tcl, if any)
source_level eco 0
foreach {setting value} {eco_slew_margin 0 eco_setup_margin 0.0 eco_rounds 1} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set eco_round 1} {1} {incr eco_round} {
  set suffix [expr {$eco_round == 1 ? "" : "_$eco_round"}]
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns  [sta::worst_slack_cmd min]
  set antenna_nets [check_antennas -report_file $stage_dir/antenna_routed$suffix.rpt]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses  [sta::max_capacitance_violation_count]
  puts "ECO: round $eco_round: $antenna_nets antenna nets, $slew_misses slew and $cap_misses capacitance misses"
  set eco_wanted [expr {$setup_wns < 0 || $hold_wns < 0 || $antenna_nets > 0 || $slew_misses > 0 || $cap_misses > 0}]
  if {$eco_wanted && [info exists eco_repair] && !$eco_repair} {
    puts "ECO: repair turned off for this level"
    set eco_wanted 0
  }
  # A round that gained less than 0.01 ns of setup on the one before ends
  # the loop, unless hold, antennas, slew or capacitance still miss: at the
  # top, the tile request valid output reads -0.105 ns in the flow's terms
  # after repair, which no round mends (its register is clocked on the early
  # port branch, which sign-off reads 0.135 ns earlier than the flow)
  set stalled [expr {$eco_round > 1 && $hold_wns >= 0 && $antenna_nets == 0 && $slew_misses == 0 &&
                     $cap_misses == 0 && $setup_wns < $last_setup_wns + 1e-11}]
  if {$eco_round > 1 && (!$eco_wanted || $eco_round > $eco_rounds || $stalled)} {
    if {$eco_wanted} {
      puts [format "ECO: setup %.3f ns, hold %.3f ns after %d rounds, %s" \
        [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns] [expr {$eco_round - 1}] \
        [expr {$stalled ? "the last gained under 0.01 ns" : "no round left"}]]
    }
    break
  }
  set last_setup_wns $setup_wns
  if {$eco_wanted} {
    puts [format "ECO: round %d: setup %.3f ns, hold %.3f ns, repairing" $eco_round \
      [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns]]
    remove_fillers
    # A later round brings the estimator up to date once the fillers are
    # out, and reads the new extraction again over its estimates: edits
    # after the first round's repair leave it with nets marked invalid (the
    # fillers' supply pins among them), and the next incremental global
    # route otherwise stops with EST-0104 (inconsistent parasitics state).
    if {$eco_round > 1} {
      estimate_parasitics -placement
      read_corner_spef $stage_dir/$top.spef {slow fast}
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
      dict set pins_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    # Nets that repair changes lose their extracted parasitics, and are
    # otherwise timed with no wire at all (EST-0027). With the source set to
    # placement (eco_parasitics_source), each changed net gets the placement
    # estimate and every other net keeps its extraction. The source named
    # detailed_routing stops repair_design on this database (RSZ-0074). At
    # the top the placement source needs buffer removal skipped (below).
    if {[info exists eco_parasitics_source]} {
      est::set_parasitics_src $eco_parasitics_source
    }
    if {[info exists eco_estimate_cap_scale]} {
      scale_estimate_capacitance $eco_estimate_cap_scale
    }
    # A level's own edits ahead of repair (the procedure eco_level_edits of
    # the level's eco.tcl, given the round); the cells they change are
    # legalized and rerouted as repair's are
    if {[llength [info procs ::eco_level_edits]] > 0} {
      eco_level_edits $eco_round
    }
    # Margins: sign-off reads the lane's port paths 0.32 ns and its bank
    # address slews 1.4 ns worse than this stage's own extraction, so slew,
    # capacitance and setup are repaired with room to spare
    #
    # Cells named in eco_dont_use are barred from slew, capacitance, fanout
    # and setup repair, and released for hold repair: fanout repair can
    # split a heavily loaded net with weak buffers that then drive most of
    # its load.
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
    # the top that merge stops repair with GRT-0703 on a net at a lane pin
    # when the changed nets have the placement source; eco_skip_buffer_removal
    # leaves buffers in place there
    set setup_options [list -setup -repair_tns 100 -setup_margin $eco_setup_margin]
    if {([info exists eco_skip_buffer_removal] && $eco_skip_buffer_removal) || $eco_round > 1} {
      lappend setup_options -skip_buffer_removal
    }
    # Setup repair inserts buffers only in the first eco_buffering_rounds
    # rounds. Repair can string buffers in series, and only the first round
    # takes such chains out (below): a chain strung later stays, and its
    # extraction reads far worse than repair's estimate.
    if {[info exists eco_buffering_rounds] && $eco_round > $eco_buffering_rounds} {
      lappend setup_options -skip_buffering
    }
    # Flip-flops keep their size: the clock ECO stage trims their clock on
    # the routed wires, and a flip-flop sized up can be moved far by
    # legalization, which slows and slews its leaf clock. Every sequential
    # cell of the kit is barred from repair for the round. Holding the
    # flip-flops themselves (do-not-touch) stops repair with RSZ-3006, since
    # no buffer can then go ahead of their pins.
    set eco_flops {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        set barred 0
        foreach pattern [concat [dont_use_cells] [expr {[info exists repair_dont_use] ? $repair_dont_use : {}}]] {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        # Cells barred for the whole flow stay barred after the round
        if {[$master isSequential] && ![$master isBlock] && !$barred} {
          lappend eco_flops {*}[get_lib_cells -quiet */$name]
        }
      }
    }
    if {[llength $eco_flops] == 0} {
      error "ECO: no sequential cell of the kit found to bar from repair"
    }
    set_dont_use $eco_flops
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing {*}$setup_options
    # Rebuffer chains come out, as after placement and the tree, since this
    # repair strings buffers in series too
    if {$eco_round == 1 && [remove_buffer_chains] > 0} {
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
    # That slew repair can speed a hold path up again (a strong buffer on a
    # chain of hold cells), so hold is repaired once more after it.
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $eco_flops
    report_timing_summary timing_repaired$suffix
    report_endpoint_slacks timing_repaired$suffix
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
    set changed_names $touched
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
      # join the driver's net) and swapped pins on cells that stay as they
      # were, which would otherwise be left open
      set take [expr {[llength [$net getBTerms]] > 0 || ![dict exists $pins_before [$net getName]] ||
                      [dict get $pins_before [$net getName]] ne [net_pins $net] ||
                      [lsearch -exact $open_nets [$net getName]] >= 0}]
      # A clock net comes off only at a changed cell or a macro, not at a
      # neighbour: routed again beside hold buffers, a leaf can come out
      # with more clock slew and a later clock than the clock ECO stage
      # trimmed it to. The clock ECO stage keeps them too.
      set clock [expr {[$net getSigType] eq "CLOCK"}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists [expr {$clock ? $changed_names : $touched}] [$inst getName]] ||
            [[$inst getMaster] isBlock]} {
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
      if {![diode_round $round]} {
        break
      }
    }
    # A gate that the diode rounds leave over the rule gets a buffer beside
    # it (antenna_buffers, above). Routing its neighbours again can leave
    # another net over, so buffers and two diode rounds repeat, at most
    # three times.
    set round 4
    for {set cycle 1} {$cycle <= 3} {incr cycle} {
      set left [check_antennas -report_file $stage_dir/antenna_left_$cycle.rpt]
      if {$left == 0} {
        break
      }
      antenna_buffers $left $stage_dir/antenna_left_$cycle.rpt
      foreach repeat {1 2} {
        if {![diode_round $round]} {
          break
        }
        incr round
      }
    }
    filler_placement $fill_cells
    global_connect
    set open_nets {}
  } else {
    puts [format "ECO: setup %.3f ns, hold %.3f ns, nothing to repair" \
      [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $hold_wns]]
    file copy -force $stage_dir/routed.spef $stage_dir/$top.spef
  }

  # Open nets. Each saved database is extracted in a session of its own
  # (extract.tcl), and a net whose wires start at no pin, or that has no wire
  # (unrouted_nets), is rerouted with the nets beside its pins, at most three
  # times: the router can leave a net open without an error, and sign-off's
  # routing, LVS and parasitics checks each fail on it.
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
    set open_nets [lsort -unique [concat $open_nets [unrouted_nets]]]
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
  if {!$eco_wanted} {
    break
  }
  report_timing_summary timing_round_$eco_round
  report_endpoint_slacks timing_round_$eco_round
}

# The stage stops when its final check still counts a net over the antenna
# rule, which sign-off would fail on
set antenna_left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_left > 0} {
  error "ECO: $antenna_left nets over the antenna rule after repair ($stage_dir/antenna.rpt)"
}

# The stage stops on an overlap or a cell off its site, as sign-off's
# placement check would fail on it
check_placement -verbose -report_file_name $stage_dir/placement.rpt

# Final reports
report_timing_summary timing
report_endpoint_slacks timing
report_area $stage_dir/area.txt
file rename -force $stage_dir/$top.odb.tmp $stage_dir/$top.odb
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $stage_dir/$top.v
