# ============================================================================
# clock_trunk.tcl
# Clock trunk from the pin to the die centre
# ============================================================================
# Sourced by the clock tree stage before the tree is built. The trunk
# leaves the clock pin at the southwest corner, runs up the west channel to
# the band and along it to the centre between the four lane clock pins.
# There a root buffer takes every register and clock gate, so that the tree
# builder grows the register tree from the centre. The lanes branch off the
# trunk's end after the tree is built (clock_blocks.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_count 0

proc trunk_buffer {input_net x y} {
  global block dbu trunk_master trunk_count
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_buf_$trunk_count]
  set output [odb::dbNet_create $block clock_trunk_$trunk_count]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr trunk_count
  return $output
}

# Buffers every trunk_step um along two straight runs, the first along
# the axis given; returns the last net
proc trunk_run {net from to first_axis} {
  global trunk_step
  lassign $from x y
  lassign $to to_x to_y
  foreach axis [expr {$first_axis eq "y" ? {y x} : {x y}}] {
    set target [expr {$axis eq "y" ? $to_y : $to_x}]
    while {abs([set $axis] - $target) > $trunk_step} {
      set $axis [expr {[set $axis] + ($target > [set $axis] ? $trunk_step : -$trunk_step)}]
      set net [trunk_buffer $net $x $y]
    }
    set $axis $target
  }
  return $net
}

proc arrival_at {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set clock_bterm [$block findBTerm $clock_port]
lassign [$clock_bterm getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set pin_points {}
foreach pin $block_clock_pins {
  lassign $pin inst pin_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  lappend pin_points [list $inst $pin_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 2}]] / [llength $pin_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 3}]] / [llength $pin_points]}]

# Loads of the clock pin move to the register root
set root_loads [$clock_net getITerms]
set first [trunk_buffer $clock_net [expr {$port_x + $trunk_offset}] [expr {$port_y + 2.0}]]
set trunk_end [trunk_run $first [list [expr {$port_x + $trunk_offset}] $port_y] [list $centre_x $centre_y] y]
set register_root [trunk_buffer $trunk_end $centre_x [expr {$centre_y + 6.0}]]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $register_root
}
set register_root_buffer clock_trunk_buf_[expr {$trunk_count - 1}]
puts "Clock trunk: $trunk_count buffers to ([format %.0f $centre_x], [format %.0f $centre_y]) um"
