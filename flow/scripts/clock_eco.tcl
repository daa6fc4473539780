# ============================================================================
# clock_eco.tcl
# Clock leaves trimmed on extracted parasitics
# ============================================================================
# The tree stage balances its leaves on placement estimates, which miss
# the routed clock by tenths of a nanosecond either way depending on the
# branch. Each round here extracts the routed database, reads every leaf
# net's mean arrival at the slow corner, and trims the leaf's driver
# towards its target: a size step along clock_eco_cells (exact on the
# extracted wire, which a resize keeps), the removal of a balance buffer,
# or the leaf driver moved one level up its own branch. Only the nets that
# changed are routed again.
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/reroute.tcl
source $flow_dir/scripts/timing.tcl

load_stage route
read_libraries slow
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# Fillers out, so that delay cells find free row positions; they go back
# at the end
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {setting value} {clock_eco_rounds 3 clock_eco_tolerance 0.03 clock_eco_max_slew 0.15
                         clock_eco_percentile 90 clock_eco_fanout 8 clock_eco_early_reach 0.06} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
if {![info exists clock_eco_delay_cells]} {
  set clock_eco_delay_cells {}
}
if {![info exists clock_eco_sram_offset]} {
  set clock_eco_sram_offset $sram_clock_early
}
set ladder {}
foreach name $clock_eco_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    error "clock ECO: cell $name not in the libraries"
  }
  lappend ladder $name
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Nets of the level's clock from its port down through buffers and clock
# gates. Each net records its parent net and whether a gate lies above it.
proc clock_tree {} {
  global block clock_port
  set root [[$block findBTerm $clock_port] getNet]
  set parent [dict create [$root getName] ""]
  set queue [list $root]
  set nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dly*" $master] ||
          ([string match "sg13g2_*lgcp_*" $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" &&
            ![dict exists $parent [[$output getNet] getName]]} {
          dict set parent [[$output getNet] getName] [$net getName]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $parent]
}

# The leaf's driver, its sink pins and its group: flip-flops ("registers",
# or an early port group by the driver's name), SRAMs, hardened blocks
proc leaf_of {net} {
  global macros
  set driver ""
  set sinks {}
  set kinds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_dly*" $name] ||
        [string match "sg13g2_*lgcp_*" $name]} {
      return ""
    }
    if {[$master isBlock]} {
      lappend kinds [expr {$name in $macros ? "sram" : "block pins"}]
    } elseif {[$master isSequential]} {
      lappend kinds registers
    } else {
      continue
    }
    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set kinds [lsort -unique $kinds]
  if {$driver eq "" || [llength $sinks] == 0} {
    return ""
  }
  set group [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {$group eq "registers" && [info exists ::early_port_groups]} {
    foreach {tag patterns target} $::early_port_groups {
      if {[string match "early_${tag}_*" [$driver getName]]} {
        set group $tag
      }
    }
  }
  return [list $driver $sinks $group]
}

proc sink_arrivals {sinks} {
  return [lmap name $sinks {get_property [get_pins $name] arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc leaf_mean {sinks} {
  return [mean [sink_arrivals $sinks]]
}

proc leaf_slew {sinks} {
  return [tcl::mathfunc::max {*}[lmap name $sinks {get_property [get_pins $name] slew_max}]]
}

# Lane flip-flops' mean insertion from the hardened block's slow view
# (views.tcl writes it beside the Liberty file)
proc block_insertion {} {
  global blocks block_dir
  set path [file join $block_dir [lindex $blocks 0]_slow_insertion.txt]
  if {![file exists $path]} {
    error "clock ECO: no mean insertion file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {mean ([0-9.]+)} $text -> insertion]} {
    error "clock ECO: no mean insertion in $path"
  }
  return $insertion
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set report [open $stage_dir/clock_eco.txt w]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc group_lines {label leaves targets} {
  set by_group [dict create]
  foreach leaf $leaves {
    lassign $leaf net driver sinks group
    dict lappend by_group $group {*}[sink_arrivals $sinks]
  }
  foreach group [lsort [dict keys $by_group]] {
    set values [dict get $by_group $group]
    set target [expr {[dict exists $targets $group] ? [format "%.3f" [dict get $targets $group]] : "-"}]
    note [format "%-10s %-12s %6d sinks  %.3f to %.3f ns  mean %.3f  spread %.3f  target %s" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $target]
  }
}

# A cell is resized within the width it was placed with
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
proc original_width {inst} {
  if {[dict exists $::widths [$inst getName]]} {
    return [dict get $::widths [$inst getName]]
  }
  return [[$inst getMaster] getWidth]
}
# A cell grows to the right of its origin, up to the width it was placed
# with, unless a delay cell of this stage now stands in that room: a
# driver sized down in one round and up again later would overlap it
set placed_delays {}
proc room_width {inst} {
  set width [original_width $inst]
  set box [$inst getBBox]
  foreach cell $::placed_delays {
    set other [$cell getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMin]} {
      set width [expr {min($width, [$other xMin] - [$box xMin])}]
    }
  }
  return $width
}

# A delay cell put ahead of a leaf's driver, on its input: the driver keeps
# its load and its transition. Returns the new cell.
set delay_count 0
proc insert_delay {driver master} {
  global block delay_count
  set input [$driver findITerm A]
  set upper [$input getNet]
  while {[$block findInst clock_eco_delay_$delay_count] ne "NULL" ||
         [$block findNet clock_eco_net_$delay_count] ne "NULL"} {
    incr delay_count
  }
  set cell [odb::dbInst_create $block $master clock_eco_delay_$delay_count]
  set net [odb::dbNet_create $block clock_eco_net_$delay_count]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$cell findITerm A] connect $upper
  [$cell findITerm X] connect $net
  incr delay_count
  return $cell
}

proc remove_delay {cell driver} {
  set input [$driver findITerm A]
  set upper [[$cell findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  $input connect $upper
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# The router's report stands until a round routes again
file copy -force $build_dir/route/drc.rpt $stage_dir/drc.rpt

set targets ""
set resized_before [dict create]
set delays [dict create]
for {set round 0} {1} {incr round} {
  # Extraction in a session of its own, which keeps this database whole
  write_db $stage_dir/$top.odb.tmp
  exec env EXTRACT_DB=$stage_dir/$top.odb.tmp EXTRACT_SPEF=$stage_dir/routed.spef \
    EXTRACT_OPEN=$stage_dir/routed_open.txt \
    [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
    $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
  read_corner_spef $stage_dir/routed.spef slow
  report_wns

  lassign [clock_tree] tree_nets parent
  set leaves {}
  set branch_flops 0
  foreach net $tree_nets {
    set leaf [leaf_of $net]
    if {$leaf ne ""} {
      lappend leaves [list $net {*}$leaf]
      continue
    }
    # Flip-flops on a net that also drives tree cells sit on no leaf, and
    # no round trims them (the tree stage gives each such group a buffer)
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] &&
          ![string match "sg13g2_*lgcp_*" [$master getName]]} {
        incr branch_flops
      }
    }
  }
  if {$branch_flops > 0} {
    note "round $round: $branch_flops flip-flop clock pins on branch nets, not trimmed"
  }

  # Targets, fixed in the first round
  if {$targets eq ""} {
    set targets [dict create]
    if {[info exists blocks]} {
      set pins {}
      foreach leaf $leaves {
        if {[lindex $leaf 3] eq "block pins"} {
          lappend pins {*}[lindex $leaf 2]
        }
      }
      if {[llength $pins] == 0} {
        error "clock ECO: no hardened block clock pin on the tree"
      }
      set insertion [block_insertion]
      set register_target [expr {[leaf_mean $pins] + $insertion}]
      note [format "Register target: block pins' mean %.3f ns plus their insertion %.3f ns" [leaf_mean $pins] $insertion]
    } else {
      set means [lsort -real [lmap leaf $leaves {
        expr {[lindex $leaf 3] eq "registers" ? [leaf_mean [lindex $leaf 2]] : [continue]}}]]
      set index [expr {min([llength $means] - 1, int(floor($clock_eco_percentile / 100.0 * [llength $means])))}]
      set register_target [lindex $means $index]
      note [format "Register target: percentile %d of %d leaf means" $clock_eco_percentile [llength $means]]
    }
    dict set targets registers $register_target
    dict set targets sram [expr {$register_target - $clock_eco_sram_offset}]
    if {[info exists early_port_groups]} {
      foreach {tag patterns target} $early_port_groups {
        dict set targets $tag $target
      }
    }
    dict for {group target} $targets {
      note [format "Target %-10s %.3f ns" $group $target]
    }
  }
  group_lines "round $round" $leaves $targets
  set handle [open $stage_dir/measured_$round.txt w]
  foreach leaf $leaves {
    puts $handle [format "%s %.4f" [[lindex $leaf 0] getName] [leaf_mean [lindex $leaf 2]]]
  }
  close $handle
  if {$round == 0} {
    write_clock_arrivals $stage_dir/clock_arrivals_routed.txt
  }
  set setup [sta::worst_slack_cmd max]
  note [format "round %d: setup %.3f ns on extracted parasitics" $round [sta::time_sta_ui $setup]]
  if {$round >= $clock_eco_rounds} {
    break
  }

  # What each leaf needs (target less mean, positive when early), and its
  # range over every leaf below each net of the tree. Leaves without a
  # target (mixed loads) are held where they are.
  set need [dict create]
  set leaf_sinks [dict create]
  foreach leaf $leaves {
    lassign $leaf net driver sinks group
    set mean [leaf_mean $sinks]
    dict set need [$net getName] [expr {[dict exists $targets $group] ? [dict get $targets $group] - $mean : 0.0}]
    dict set leaf_sinks [$net getName] $sinks
  }
  set children [dict create]
  dict for {child above} $parent {
    if {$above ne ""} {
      dict lappend children $above $child
    }
  }
  set range [dict create]
  foreach net [lreverse $tree_nets] {
    set name [$net getName]
    if {[dict exists $need $name]} {
      dict set range $name [list [dict get $need $name] [dict get $need $name] $name]
      continue
    }
    set low ""
    foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
      if {![dict exists $range $child]} {
        continue
      }
      lassign [dict get $range $child] child_low child_high child_leaf
      if {$low eq "" || $child_low < $low} {
        set low $child_low
        set low_leaf $child_leaf
      }
      if {$low eq "" || ![info exists high] || $child_high > $high} {
        set high $child_high
      }
    }
    if {$low ne ""} {
      dict set range $name [list $low $high $low_leaf]
    }
    unset -nocomplain high
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc load_pins {net} {
    return [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  }

  # Branches whose every leaf is early take slower drivers from their top
  # down, each as far as the least early leaf below it still allows; the
  # leaves follow below. A driver on a long wire is held by the transition
  # at its loads, so the delay is spread over the branch's levels.
  set resized [dict create]
  set start_mean [dict create]
  foreach leaf $leaves {
    dict set start_mean [[lindex $leaf 0] getName] [leaf_mean [lindex $leaf 2]]
  }
  foreach net $tree_nets {
    set name [$net getName]
    set above [dict get $parent $name]
    if {$above eq "" || [dict exists $need $name] || ![dict exists $range $name]} {
      continue
    }
    lassign [dict get $range $name] low high low_leaf
    set sinks [dict get $leaf_sinks $low_leaf]
    set base [leaf_mean $sinks]
    set low [expr {$low - ($base - [dict get $start_mean $low_leaf])}]
    set driver [driver_of $net]
    if {$low <= 2 * $clock_eco_tolerance || $driver eq "" || [[$driver getMaster] getName] ni $ladder} {
      continue
    }
    set driver_name [$driver getName]
    set original [[$driver getMaster] getName]
    set loads [load_pins $net]
    set best $original
    set best_gain 0.0
    foreach cell $ladder {
      if {$cell eq $original ||
          [[[ord::get_db] findMaster $cell] getWidth] > [room_width $driver]} {
        continue
      }
      replace_cell $driver_name $cell
      set gain [expr {[leaf_mean $sinks] - $base}]
      if {$gain > $best_gain && $gain <= $low + $clock_eco_tolerance &&
          [leaf_slew $loads] <= $clock_eco_max_slew} {
        set best $cell
        set best_gain $gain
      }
    }
    replace_cell $driver_name $best
    if {$best ne $original} {
      dict set resized $driver_name [list $original $best]
    }
  }
  set branch_trims [dict size $resized]

  # Leaves: size steps, judged on the extracted wire that each resize keeps.
  # A leaf whose driver was resized in an earlier round and is still early
  # goes to a delay cell instead: routed again, a small driver on a long
  # wire misses its estimate, and resizing it again steps it back and forth.
  set late {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks group
    if {![dict exists $targets $group]} {
      continue
    }
    set target [dict get $targets $group]
    set mean [leaf_mean $sinks]
    if {abs($mean - $target) <= $clock_eco_tolerance} {
      continue
    }
    set name [$driver getName]
    if {[dict exists $resized_before $name] && $target - $mean > 2 * $clock_eco_tolerance} {
      continue
    }
    set original [[$driver getMaster] getName]
    if {[dict exists $resized $name]} {
      set original [lindex [dict get $resized $name] 1]
    }
    if {$original in $ladder} {
      set best $original
      set best_error [expr {abs($mean - $target)}]
      foreach cell $ladder {
        if {$cell eq $original ||
            [[[ord::get_db] findMaster $cell] getWidth] > [room_width $driver]} {
          continue
        }
        replace_cell $name $cell
        set trial [leaf_mean $sinks]
        if {abs($trial - $target) < $best_error && [leaf_slew $sinks] <= $clock_eco_max_slew} {
          set best $cell
          set best_error [expr {abs($trial - $target)}]
        }
      }
      replace_cell $name $best
      if {$best ne $original} {
        set first [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] : $original}]
        dict set resized $name [list $first $best]
      }
    }
  }

  # Late branches that no size brings in: a delay or balance buffer that
  # the tree stage put above them is taken out, where its stage is worth
  # at least half the latest leaf's lateness and no leaf below comes out
  # more than clock_eco_early_reach ahead of its target. Its loads join the
  # net above within the fanout limit. With a wide reach, leaves on target
  # below a removed buffer come out early. Buffers are taken out in the
  # first round only, before the session's first detailed route: a buffer
  # and net destroyed after it crash the next route (signal 11 in the
  # router's checker).
  set moves {}
  set taken [dict create]
  foreach net [expr {$round == 0 ? $tree_nets : {}}] {
    set name [$net getName]
    set above [dict get $parent $name]
    if {$above eq "" || ![dict exists $range $name] || [dict exists $taken $above]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || !([string match "delaybuf_*" [$driver getName]] ||
                          [string match "clock_balance_*" [$driver getName]] ||
                          [string match "clock_eco_delay_*" [$driver getName]])} {
      continue
    }
    lassign [dict get $range $name] low high
    set stage [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] -
                     [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    set above_net [$block findNet $above]
    set above_loads [llength [load_pins $above_net]]
    set loads [llength [load_pins $net]]
    if {-$low >= 0.5 * $stage && $high + $stage <= $clock_eco_early_reach &&
        $above_loads - 1 + $loads <= $clock_eco_fanout} {
      if {[dict exists $resized [$driver getName]]} {
        replace_cell [$driver getName] [lindex [dict get $resized [$driver getName]] 0]
        dict unset resized [$driver getName]
      }
      lappend moves [list remove $driver $above_net]
      dict set taken $above 1
      dict set taken $name 1
    }
  }
  # Early leaves that no size brings to their target without slewing their
  # registers' clock (a leaf driver on a long wire): a delay cell goes
  # ahead of the driver. Each cell's own delay is read once, in the first
  # round, on one leaf driver, and the parasitics are read again afterwards,
  # since the changed net loses its own. A cell created and destroyed after
  # the session's first detailed route crashes the next detailed route
  # (signal 11 in pin access).
  set removed [lmap move $moves {[lindex $move 1] getName}]
  set early {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks group
    if {![dict exists $targets $group] || [$driver getName] in $removed ||
        [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set remaining [expr {[dict get $targets $group] - [leaf_mean $sinks]}]
    if {$remaining > 2 * $clock_eco_tolerance} {
      lappend early [list $driver $remaining]
    }
  }
  if {$round == 0 && [llength $clock_eco_delay_cells] > 0} {
    set probe ""
    foreach leaf $leaves {
      set driver [lindex $leaf 1]
      if {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
        set probe $driver
        break
      }
    }
    if {$probe eq ""} {
      error "clock ECO: no leaf driver with an input to read the delay cells on"
    }
    foreach name $clock_eco_delay_cells {
      set cell [insert_delay $probe [[ord::get_db] findMaster $name]]
      set delay [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] -
                       [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
      remove_delay $cell $probe
      dict set delays $name $delay
      note [format "round %d: %s ahead of a leaf driver, %.3f ns" $round $name $delay]
    }
    read_corner_spef $stage_dir/routed.spef slow
  }
  # Each early leaf takes the delay cell nearest to what it needs, where
  # that leaves it closer to its target by more than the tolerance: a leaf
  # that needs less than the smallest cell's delay can still take it.
  set insertions {}
  foreach item $early {
    lassign $item driver remaining
    set best ""
    set best_error [expr {$remaining - $clock_eco_tolerance}]
    dict for {name delay} $delays {
      if {abs($remaining - $delay) < $best_error} {
        set best $name
        set best_error [expr {abs($remaining - $delay)}]
      }
    }
    if {$best ne ""} {
      lappend insertions [list [$driver getName] $best]
    }
  }
  note [format "round %d: %d branch drivers and %d leaf drivers resized, %d delay and balance buffers taken out, %d delay cells added" \
    $round $branch_trims [expr {[dict size $resized] - $branch_trims}] [llength $moves] [llength $insertions]]
  if {[dict size $resized] == 0 && [llength $moves] == 0 && [llength $insertions] == 0} {
    break
  }

  # Each leaf's mean as this session predicts it, against the next round's
  # extraction (predicted_ROUND.txt and measured_ROUND.txt)
  set handle [open $stage_dir/predicted_$round.txt w]
  foreach leaf $leaves {
    lassign $leaf net driver sinks group
    if {[$driver getName] ni $removed} {
      puts $handle [format "%s %.4f" [$net getName] [leaf_mean $sinks]]
    }
  }
  close $handle

  # The changes again under the incremental global route, which gives the
  # changed nets their guides. The estimator is brought up to date first
  # (EST-0104 otherwise, as in the ECO stage's antenna buffers).
  dict for {name cells} $resized {
    replace_cell $name [lindex $cells 0]
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set cleared_nets {}
  set changed_cells {}
  dict for {name cells} $resized {
    replace_cell $name [lindex $cells 1]
    lappend changed_cells [$block findInst $name]
    dict set resized_before $name 1
  }
  foreach move $moves {
    lassign $move kind driver upper
    if {$kind eq "remove"} {
      set output [[$driver getFirstOutput] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upper
      }
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      lappend cleared_nets [$upper getName]
    }
  }
  set missed 0
  foreach insertion $insertions {
    lassign $insertion driver_name cell_name
    set driver [$block findInst $driver_name]
    set master [[ord::get_db] findMaster $cell_name]
    set upper [[$driver findITerm A] getNet]
    lassign [[$driver findITerm A] getAvgXY] found x y
    set spot [free_spot $master $x $y]
    if {[llength $spot] == 0} {
      incr missed
      continue
    }
    set cell [insert_delay $driver $master]
    lassign $spot spot_x spot_y orient
    $cell setOrient $orient
    $cell setLocation $spot_x $spot_y
    $cell setPlacementStatus PLACED
    lappend placed_delays $cell
    lappend cleared_nets [$upper getName] [[[$cell findITerm X] getNet] getName]
    lappend changed_cells $cell
  }
  if {$missed > 0} {
    note "round $round: $missed delay cells found no free row position within 40 um"
  }
  global_connect
  global_route -end_incremental -allow_congestion

  # Wires off the changed nets and off every net of the cells within 3 um
  # of a resized cell, whose pin access may change
  set reach [expr {3 * $dbu}]
  set cleared 0
  foreach name [lsort -unique $cleared_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  foreach inst $changed_cells {
    set box [$inst getBBox]
    foreach near [$block getInsts] {
      set near_box [$near getBBox]
      if {[$near_box xMax] + $reach < [$box xMin] || [$near_box xMin] - $reach > [$box xMax] ||
          [$near_box yMax] + $reach < [$box yMin] || [$near_box yMin] - $reach > [$box yMax]} {
        continue
      }
      # A neighbour's clock nets keep their wires: routed again, the
      # branches that they carry move by tens of picoseconds each round
      # and the leaves do not settle
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" &&
            ($near eq $inst || [$net getSigType] ne "CLOCK")} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  note "round $round: wires taken off $cleared nets, routing again"
  route_eco "clock ECO round $round" {}
}

write_clock_arrivals $stage_dir/clock_arrivals.txt

# The stage stops on an overlap or a cell off its site: the ECO stage after
# it locks the cells that it leaves alone, so its legalization mends none
check_placement -verbose -report_file_name $stage_dir/placement.rpt

# Gaps left by smaller and removed cells
filler_placement $fill_cells
global_connect
close $report
file delete $stage_dir/$top.odb.tmp
save_stage
