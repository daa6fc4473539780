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
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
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
