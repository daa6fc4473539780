# ============================================================================
# cts.tcl
# Clock tree, SRAM clock taps, setup and hold repair
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/area.tcl

load_stage place
drop_fences
read_libraries {slow fast}
read_constraints flow
estimate_parasitics -placement

# SRAM clock pins stay off the tree builder, which would give them a tree of
# their own, and join the register tree afterwards. Hardened blocks get a
# trunk of the level's own (clock_trunk.tcl, clock_blocks.tcl): on the
# builder's macro tree they arrive 5 to 6 ns late, and it delays every
# register to match.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
set hardened {}
if {[info exists blocks]} {
  set hardened $blocks
}
set block_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [list [$iterm getInst] [[$iterm getMTerm] getName]]
  if {[$master getName] in $hardened} {
    lappend block_clock_pins $pin
  } else {
    lappend macro_clock_pins $pin
  }
  $iterm disconnect
}

# A level's own trunk ahead of the tree (clock_trunk.tcl)
if {[llength $block_clock_pins] > 0} {
  source_level clock_trunk
}

# Clock gates with many registers are split by position (clock_gates.tcl)
if {[info exists clock_gate_max_sinks]} {
  source $flow_dir/scripts/clock_gates.tcl
  estimate_parasitics -placement
}

# Tree. The kit's fanout limit of 8 binds the leaves too. Clock nets get
# no wide-spacing rule: in the bank channels the global router spends over
# 20 minutes taking such rules off one net at a time.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets balanced to the level's register target (clock_balance.tcl)
if {[info exists clock_balance_percentile]} {
  source $flow_dir/scripts/clock_balance.tcl
}

# Register clock arrival at the slow corner, taken at the tree's sinks
set arrivals {}
foreach pin [all_registers -clock [get_clocks $::clock_port] -edge_triggered -clock_pins] {
  if {[get_property $pin is_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9} {
      lappend arrivals $arrival
    }
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Register clock arrival: mean %.3f ns over %d pins" $register_arrival [llength $arrivals]]

# Hardened blocks' branches, with the register root delayed to them
# (clock_blocks.tcl), before the SRAM taps are chosen: the root's delay
# buffers make the registers later, and taps chosen first stay early
if {[llength $block_clock_pins] > 0} {
  source_level clock_blocks
  estimate_parasitics -placement
}

# SRAM taps: each SRAM hangs on the tree net nearest to it whose driver
# arrives early enough that its own buffer lands about sram_clock_early
# ahead of the registers
# Only nets of the free-running tree qualify: a net behind a clock gate
# would stop the bank's clock whenever that gate is off.
set free_nets [list $clock_net]
set free_drivers {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend free_nets [$output getNet]
      lappend free_drivers $inst
    }
  }
}

# A net that clocks flip-flops is a leaf, and takes no tap: a tap makes it
# a branch, and the clock ECO stage trims no register on a branch, so its
# registers keep an early clock.
proc tree_cell {master} {
  set name [$master getName]
  return [expr {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_dly*" $name] ||
                [string match "sg13g2_*lgcp_*" $name]}]
}
proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![tree_cell $master]} {
      return 1
    }
  }
  return 0
}
set tree_drivers {}
foreach inst $free_drivers {
  set output [$inst getFirstOutput]
  if {[clocks_flops [$output getNet]]} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > -1e9} {
    lappend tree_drivers [list [$output getNet] $arrival {*}[$inst getLocation]]
  }
}
puts "Free-running clock tree drivers: [llength $tree_drivers]"

set tap_target [expr {$register_arrival - $sram_clock_early - $sram_tap_delay}]
set taps {}
set tap_count 0
# The kit's fanout limit of 8 binds the tree's nets too: a net with 8 loads
# takes no further tap
set tree_fanout_limit 8
set tree_loads [dict create]
foreach driver $tree_drivers {
  set net [lindex $driver 0]
  dict set tree_loads [$net getName] [llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
foreach macro_pin $macro_clock_pins {
  lassign $macro_pin inst pin_name
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_cost 1e30
  foreach driver $tree_drivers {
    lassign $driver net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $tap_target) * 1000.0 + $distance}]
    if {$arrival <= $tap_target + 0.05 && $cost < $best_cost &&
        [dict get $tree_loads [$net getName]] < $tree_fanout_limit} {
      set best $driver
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tree net arrives early enough for [$inst getName]/$pin_name"
  }
  $iterm connect [lindex $best 0]
  dict incr tree_loads [[lindex $best 0] getName]
  lappend taps [list [$inst getName]/$pin_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each tap gets a buffer of its own beside its SRAM pin
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap pin tap_x tap_y
  insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins $pin] \
    -location [list $tap_x $tap_y] -buffer_name sram_clock_tap_$tap_count \
    -net_name sram_clock_$tap_count
  incr tap_count
}
estimate_parasitics -placement

# A tap that lands more than 50 ps ahead of its target takes buffers ahead
# of its own: the nearest tree net early enough for it can be far earlier,
# as for the top's west patch SRAMs
set tap_delays 0
foreach tap $taps {
  lassign $tap pin tap_x tap_y
  for {set step 0} {$step < 6} {incr step} {
    if {[get_property [get_pins $pin] arrival_max_rise] >= $register_arrival - $sram_clock_early - 0.05} {
      break
    }
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins $pin] \
      -location [list $tap_x $tap_y] -buffer_name sram_clock_delay_$tap_delays \
      -net_name sram_clock_delay_$tap_delays
    incr tap_delays
    estimate_parasitics -placement
  }
}
puts "SRAM clock taps: $tap_count, with $tap_delays delay buffers"
# A level's own buffering of nets shared by its macros (bank_drivers.tcl)
source_level bank_drivers 0
estimate_parasitics -placement

# Clock nets over the kit's fanout limit, which the tree builder can
# exceed (the top's reg_clk root). Each net over the limit has its loads
# split by position into groups of at most the limit, and each group gets
# a buffer beside it.
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "clock split: pin $name not found by the timer"
      }
      lappend loads [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set count [llength $loads]
  if {$count <= $tree_fanout_limit} {
    continue
  }
  set groups [expr {int(ceil($count / double($tree_fanout_limit)))}]
  if {$groups > $tree_fanout_limit} {
    error "clock net [$net getName] has $count loads, too many to split in one level"
  }
  # Groups along the loads' longer extent
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -real -index $index $loads]
  set size [expr {int(ceil($count / double($groups)))}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name clock_split_$split_buffers -net_name clock_split_$split_buffers
    incr split_buffers
  }
  puts [format "Clock net %s: %d loads split under %d buffers" [$net getName] $count $groups]
}
estimate_parasitics -placement

# Flip-flops that the tree builder leaves on a net that also drives tree
# cells get a buffer of their own, so that each hangs on a leaf that the
# clock ECO stage measures and trims. A buffer under an early port group's
# driver keeps that driver's name as its prefix, and with it the group.
set mixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  set tree 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[tree_cell $master]} {
        incr tree
      } elseif {[$master isSequential]} {
        lappend flops $iterm
      }
    }
  }
  if {$tree > 0 && [llength $flops] > 0} {
    lappend mixed [list $driver $flops]
  }
}
set isolate_buffers 0
foreach item $mixed {
  lassign $item driver flops
  set pins {}
  set xs {}
  set ys {}
  foreach iterm $flops {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "clock isolation: pin $name not found by the timer"
    }
    lappend pins $pin
    lassign [$iterm getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set prefix clock_isolate
  if {$driver ne "" && [string match "early_*" [$driver getName]]} {
    set prefix "[$driver getName]_isolate"
  }
  insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins \
    -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
    -buffer_name ${prefix}_$isolate_buffers -net_name ${prefix}_net_$isolate_buffers
  incr isolate_buffers
}
puts "Clock nets with flip-flops beside tree cells: $isolate_buffers, each given a leaf buffer"
if {$isolate_buffers > 0} {
  estimate_parasitics -placement
}

set handle [open $stage_dir/sram_clock.txt w]
foreach macro_pin $macro_clock_pins {
  lassign $macro_pin inst pin_name
  set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
  puts $handle [format "%-40s %8.3f ns  %+.3f ns against the registers" \
    "[$inst getName]/$pin_name" $arrival [expr {$arrival - $register_arrival}]]
}
close $handle
legalize
# Port budgets follow the tree: the SDC is read again with the tree built
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

# Repair: setup, then hold with margin at every corner
if {![info exists cts_setup_margin]} {
  set cts_setup_margin 0.0
}
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
legalize
# A level may set its port cells in order once hold is repaired
source_level port_chains 0
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_timing_summary timing
report_endpoint_slacks timing
report_clock_skew > $stage_dir/clock_skew.txt
write_clock_arrivals $stage_dir/clock_arrivals.txt
report_area $stage_dir/area.txt
save_stage
