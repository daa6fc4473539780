# ============================================================================
# clock_blocks.tcl
# Lane clock branches, balanced to the lanes' insertion
# ============================================================================
# Sourced by the clock tree stage once the register tree and the SRAM taps
# are in, after clock_trunk.tcl. Each lane pin must see the clock its view's
# insertion delay ahead of the top's registers: the branches take delay
# buffers if the trunk is early, and the register root takes them if it is
# late.

# Lane insertion from its slow view
set handle [open [file join $block_dir [lindex $blocks 0]_slow.lib]]
set lib_text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} \
      $lib_text -> lane_insertion]} {
  error "clock_blocks: no max_clock_tree_path in the lane's slow view"
}
puts [format "Lane insertion from its view: %.3f ns" $lane_insertion]

# The top's registers are balanced to the lane's flip-flops' mean arrival,
# which the routed lane's views give beside the Liberty file; the view's
# largest insertion (the latest flip-flop) would put the top's registers
# late by half the lane's own spread. Placed-lane estimates have no such
# file, and keep the largest.
set mean_file [file join $block_dir [lindex $blocks 0]_slow_insertion.txt]
if {[file exists $mean_file]} {
  set handle [open $mean_file]
  set mean_text [read $handle]
  close $handle
  if {![regexp {mean ([0-9.]+)} $mean_text -> lane_insertion]} {
    error "clock_blocks: no mean insertion in $mean_file"
  }
  puts [format "Lane flip-flops' mean insertion: %.3f ns" $lane_insertion]
}

# Branches from the trunk's end, each ending in a buffer beside its pin
set hub [trunk_buffer $trunk_end $centre_x [expr {$centre_y - 6.0}]]
set branches {}
foreach point $pin_points {
  lassign $point inst pin_name x y
  set net [trunk_run $hub [list $centre_x $centre_y] [list $x $y] x]
  set net [trunk_buffer $net $x [expr {$y + ($y > $centre_y ? -6.0 : 6.0)}]]
  [$inst findITerm $pin_name] connect $net
  lappend branches [list [$inst getName]/$pin_name $inst]
}
estimate_parasitics -placement

# Balance: lane registers against the top's
proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $::clock_port] -edge_triggered -clock_pins] {
    if {[get_property $pin is_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > -1e9} {
        lappend arrivals $arrival
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc latest_lane_pin {} {
  set latest 0.0
  foreach branch $::branches {
    set latest [expr {max($latest, [arrival_at [lindex $branch 0]])}]
  }
  return $latest
}

set latest [latest_lane_pin]
puts [format "Lane pins: latest %.3f ns, registers %.3f ns, lane insertion %.3f ns" \
  $latest $register_arrival $lane_insertion]

# Late lanes: delay buffers ahead of the register root
set root_input [[$block findInst $register_root_buffer] findITerm A]
set root_delay 0
set delay_net $trunk_end
while {$register_arrival < [latest_lane_pin] + $lane_insertion - $balance_tolerance} {
  if {$root_delay >= $max_balance_buffers} {
    error "clock_blocks: $root_delay root buffers do not bring the registers level with the lanes"
  }
  set delay_net [trunk_buffer $delay_net [expr {$centre_x + 4 * ($root_delay + 1)}] [expr {$centre_y + 6.0}]]
  $root_input disconnect
  $root_input connect $delay_net
  incr root_delay
  estimate_parasitics -placement
  set register_arrival [mean_register_arrival]
}

# Early branches: buffers ahead of each lane pin
set branch_delay 0
foreach branch $branches {
  lassign $branch pin_name inst
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] found x y
  while {[arrival_at $pin_name] + $lane_insertion < $register_arrival - $balance_tolerance} {
    if {$branch_delay >= 4 * $max_balance_buffers} {
      error "clock_blocks: branch delay buffers do not bring the lanes level with the registers"
    }
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [trunk_buffer $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr branch_delay
    estimate_parasitics -placement
  }
}

# Output port registers on branches of their own from the trunk's end,
# each group delayed to its derived arrival (early_port_groups). The
# register tree clocks the tile request registers too late for their 3.2 ns
# output delay. The pixel stream registers share their inputs with the
# pixel ready port, whose 0 ns minimum delay takes hold delay cells ahead of
# them at a late clock. Leaf buffers take at most eight registers each, and
# a level of buffers between takes at most eight leaves.
proc port_register {bterm} {
  global block
  # Back from the port through its buffers to the register
  set net [$bterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc cluster_buffers {name parent sinks} {
  global block dbu
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set made {}
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set inst [odb::dbInst_create $block $master ${name}_$first]
    set net [odb::dbNet_create $block ${name}_net_$first]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend made [list [$inst findITerm A] $x $y]
  }
  return $made
}

proc early_port_branch {tag patterns target} {
  global block dbu hub centre_x centre_y balance_tolerance max_balance_buffers stage_dir
  set registers {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set register [port_register $bterm]
    if {$register eq ""} {
      error "clock_blocks: no register drives the port [$bterm getName]"
    }
    if {$register ni $registers} {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    error "clock_blocks: no early port register found for $patterns"
  }

  # Leaves of at most eight by position, then a level between if needed
  set sinks {}
  foreach register $registers {
    set iterm [$register findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $iterm disconnect
  }
  set port_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set port_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set axis [expr {abs($port_y - $centre_y) > abs($port_x - $centre_x) ? "y" : "x"}]
  set ::early_branch_start [dict create clock_trunk_buf_$::trunk_count 1]
  set branch [trunk_run $hub [list $centre_x $centre_y] [list $port_x $port_y] $axis]
  set branch [trunk_buffer $branch $port_x $port_y]
  set ordered [lsort -real -index [expr {$axis eq "y" ? 1 : 2}] $sinks]
  set leaves [cluster_buffers early_${tag}_leaf $branch $ordered]
  set levels 1
  if {[llength $leaves] > 8} {
    # The leaves hang on a level between; the branch drives that level
    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
    cluster_buffers early_${tag}_mid $branch $leaves
    set levels 2
  }
  estimate_parasitics -placement

  # Delay buffers at the branch's start until the registers reach the target
  set pins [lmap sink $sinks {
    set iterm [lindex $sink 0]
    get_pins [[$iterm getInst] getName]/CLK
  }]
  set delays 0
  while {1} {
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    if {$arrival >= $target - $balance_tolerance} {
      break
    }
    if {$delays >= $max_balance_buffers} {
      error "clock_blocks: $delays delay buffers do not bring the $tag registers to their arrival"
    }
    set start_iterm ""
    foreach iterm [$hub getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $::early_branch_start [$inst getName]]} {
        set start_iterm $iterm
      }
    }
    if {$start_iterm eq ""} {
      error "clock_blocks: the $tag branch's first buffer was not found on the hub"
    }
    $start_iterm disconnect
    set net [trunk_buffer $hub [expr {$centre_x - 4 * ($delays + 1)}] [expr {$centre_y + 12.0}]]
    $start_iterm connect $net
    dict set ::early_branch_start clock_trunk_buf_[expr {$::trunk_count - 1}] 1
    incr delays
    estimate_parasitics -placement
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "Early %s registers: %d on %d leaves in %d levels, arrival %.3f to %.3f ns (mean %.3f, target %.3f ns), %d delay buffers" \
    $tag [llength $sinks] [llength $leaves] $levels [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $arrival $target $delays]
  set handle [open $stage_dir/early_ports_$tag.txt w]
  foreach pin $pins {
    puts $handle [format "%-50s %8.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $handle
}

if {[info exists early_port_groups]} {
  foreach {tag patterns target} $early_port_groups {
    early_port_branch $tag $patterns $target
  }
}

set handle [open $stage_dir/lane_clock.txt w]
puts $handle [format "%-28s %8.3f ns" "top registers, mean" $register_arrival]
puts $handle [format "%-28s %8.3f ns" "lane insertion (balanced)" $lane_insertion]
foreach branch $branches {
  set arrival [arrival_at [lindex $branch 0]]
  puts $handle [format "%-28s %8.3f ns  lane registers %.3f ns" [lindex $branch 0] $arrival \
    [expr {$arrival + $lane_insertion}]]
}
puts $handle "trunk buffers $trunk_count, at the register root $root_delay, in the branches $branch_delay"
close $handle
puts "Lane clock trunk: $trunk_count buffers, $root_delay at the register root, $branch_delay in the branches"

# The trunk's nets take a spacing rule (clock_ndr_nets, clock_ndr_spacing
# in config.tcl), which the router reads from the database, so that the
# signal wires beside them add less coupling capacitance to its stages
if {[info exists clock_ndr_nets]} {
  create_ndr -name clock_trunk -spacing $clock_ndr_spacing
  set ndr_nets 0
  foreach net [$block getNets] {
    foreach pattern $clock_ndr_nets {
      if {[string match $pattern [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr ndr_nets
        break
      }
    }
  }
  if {$ndr_nets == 0} {
    error "clock_blocks: no net matches clock_ndr_nets $clock_ndr_nets"
  }
  puts "Clock trunk spacing rule on $ndr_nets nets"
}
