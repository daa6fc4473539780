# ============================================================================
# clock_balance.tcl
# Leaf clock nets delayed to the level's register target
# ============================================================================
# Sourced by the clock tree stage right after the tree is built, where the
# level sets clock_balance_percentile. The tree builder balances gated
# branches against the free tree only coarsely, so launch and capture of
# one filter product can sit tenths of a nanosecond apart. Each leaf net (a
# clock net that drives register clock pins) whose registers arrive more
# than clock_balance_tolerance before the target gets a buffer between its
# driver and its loads, and the buffer is swapped for a faster or slower
# one until the net's mean lies nearest the target. Nets later than the
# target are left as they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that a clock net's tree starts from, up through buffers and
# clock gates
proc clock_root_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    # A clock gate passes its CLK input; a buffer its only input
    set master [$driver getMaster]
    if {[string match "sg13g2_*lgcp_*" [$master getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dly*" [$master getName]]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Leaf nets of the level's clock and their registers' mean arrival at the
# slow corner. Other clocks (the top's reg_clk) keep their own trees.
proc leaf_clock_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_root_port $net] ne $::clock_port} {
      continue
    }
    set arrivals {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match "sg13g2_*lgcp_*" [$master getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > -1e9} {
          lappend arrivals $arrival
        }
      } else {
        incr others
      }
    }
    # Only nets whose every load is a flip-flop: a net that also drives a
    # clock gate (sequential in the library) or a buffer would move the
    # branches behind it too
    if {[llength $arrivals] > 0 && $others == 0} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
  }
  return $leaves
}

proc leaf_mean {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Slowest transition at a net's loads, both corners
proc leaf_slew {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend slews [get_property $pin slew_max]
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}

proc spread_line {label leaves} {
  set means [lmap leaf $leaves {lindex $leaf 1}]
  return [format "%s: %d leaf nets, register means %.3f to %.3f ns" $label [llength $leaves] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

estimate_parasitics -placement
set leaves [leaf_clock_nets]
if {[llength $leaves] == 0} {
  error "clock_balance: no leaf clock nets found"
}
puts [spread_line "Clock balance, before" $leaves]

# Target: a percentile of the leaf means, so that a few late nets do not
# set it
set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set index [expr {min([llength $means] - 1, int(floor($clock_balance_percentile / 100.0 * [llength $means])))}]
set balance_target [lindex $means $index]
puts [format "Clock balance target: %.3f ns (percentile %d of %d leaf nets)" $balance_target \
  $clock_balance_percentile [llength $means]]

# Delay cells in order of their delay, fastest first
set balance_cells {}
foreach name $clock_balance_cells {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    error "clock_balance: cell $name not in the libraries"
  }
  lappend balance_cells $name
}

# A cell swap drops the parasitics of the nets on the cell, so each step
# is judged after a full estimate: every buffer moves one cell slower while
# its net is early, and one back when that overshoots. A net still early
# with the slowest cell gets a second buffer in the next round.
set count 0
set steps 0
set slew_held 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set inserted {}
  foreach leaf $leaves {
    lassign $leaf net mean sinks
    if {$mean >= $balance_target - $clock_balance_tolerance} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    # The buffer stands at its loads' centre, where it drives short wires
    # and adds little more than its own delay; the tree's driver keeps the
    # long wire
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell [lindex $balance_cells 0] -load_pins $loads \
      -location [list $x $y] \
      -buffer_name clock_balance_$count -net_name clock_balance_$count]
    set name [get_full_name $buffer]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getFirstOutput] eq "NULL"} {
      error "clock_balance: buffer $name not found after insertion"
    }
    lappend inserted [list $name [[$inst getFirstOutput] getNet]]
    incr count
  }
  if {[llength $inserted] == 0} {
    break
  }
  set cell_of [dict create]
  set open [dict create]
  foreach item $inserted {
    dict set cell_of [lindex $item 0] 0
    dict set open [lindex $item 0] 1
  }
  while {[dict size $open] > 0} {
    estimate_parasitics -placement
    incr steps
    foreach item $inserted {
      lassign $item name net
      if {![dict exists $open $name]} {
        continue
      }
      set index [dict get $cell_of $name]
      set mean [leaf_mean $net]
      # A slower cell that slews its registers' clock past
      # clock_balance_max_slew goes back one step, and the net stays early
      if {[info exists clock_balance_max_slew] && $index > 0 &&
          [leaf_slew $net] > $clock_balance_max_slew} {
        incr index -1
        incr slew_held
        dict unset open $name
      } elseif {$mean < $balance_target - $clock_balance_tolerance && $index < [llength $balance_cells] - 1} {
        incr index
        dict set open $name [list $mean]
      } elseif {$mean > $balance_target + $clock_balance_tolerance && $index > 0 &&
                [llength [dict get $open $name]] == 1 &&
                $balance_target - [lindex [dict get $open $name] 0] < $mean - $balance_target} {
        incr index -1
        dict unset open $name
      } else {
        dict unset open $name
        continue
      }
      dict set cell_of $name $index
      replace_cell $name [lindex $balance_cells $index]
    }
  }
  estimate_parasitics -placement
  set leaves [leaf_clock_nets]
  puts [spread_line "Clock balance, round $round, [llength $inserted] buffers" $leaves]
}
puts "Clock balance: $count buffers, $slew_held held one step faster by clock_balance_max_slew"
