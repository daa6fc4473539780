# ============================================================================
# bank_drivers.tcl
# One driver for each pin channel on nets shared by the banks
# ============================================================================
# Sourced by the clock tree stage, after the SRAM taps and before timing
# repair. The four banks share their write address and other inputs. One
# buffer on such a net leaves the pins in both channels past their 0.595 ns
# slew limit, and the flow's slew repair does not fix it. Each net that
# reaches bank pins in more than one channel gets a buffer in each channel,
# beside the pins that it drives there.
#
# A net whose bank pins lie in one channel but whose driver stands more
# than bank_driver_reach away from them gets such a buffer too, since a
# placement repair buffer in the other channel can drive it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Pins of one channel lie within this height of each other (the banks of
# a pair face each other across a 70 um channel; the pairs are 300 um apart)
set channel_span 150.0
set split_nets 0
set split_buffers 0
set shared_nets 0
set far_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bank_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend bank_pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  # A net with one bank pin is judged by its driver's distance alone, since
  # a distant repair buffer can drive a single pin past its slew limit
  if {[llength $bank_pins] == 0} {
    continue
  }
  # Channels: pins sorted by height, split where they lie apart
  set channels {}
  set current {}
  set last_y {}
  foreach pin [lsort -real -index 2 $bank_pins] {
    if {$last_y ne "" && [lindex $pin 2] - $last_y > $channel_span} {
      lappend channels $current
      set current {}
    }
    lappend current $pin
    set last_y [lindex $pin 2]
  }
  lappend channels $current
  # The driver's distance from each channel's pins
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set split 0
  foreach channel $channels {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $channel {lindex $pin 1}]] / [llength $channel]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $channel {lindex $pin 2}]] / [llength $channel]}]
    if {[llength $channels] >= 2 || $driver_xy eq "" ||
        abs([lindex $driver_xy 0] - $x) + abs([lindex $driver_xy 1] - $y) > $bank_driver_reach} {
      set split 1
    }
  }
  if {!$split} {
    continue
  }
  if {[llength $channels] >= 2} {
    incr shared_nets
  } else {
    incr far_nets
  }
  foreach channel $channels {
    # Pins by object: get_pins reads a list of names with escaped
    # instance names (g_bank\[0\]) as patterns that match nothing
    set pins [lmap pin $channel {
      set iterm [lindex $pin 0]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set found [sta::find_pin $name]
      if {$found eq "NULL"} {
        error "bank_drivers: pin $name not found by the timer"
      }
      set found
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $channel {lindex $pin 1}]] / [llength $channel]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $channel {lindex $pin 2}]] / [llength $channel]}]
    insert_buffer -buffer_cell $bank_driver_buffer -load_pins $pins \
      -location [list $x $y] -buffer_name bank_driver_$split_buffers \
      -net_name bank_net_$split_buffers
    incr split_buffers
  }
  incr split_nets
}
puts "Bank drivers: $split_buffers buffers on $split_nets nets, $shared_nets shared across pin channels, $far_nets driven from afar"
# The channel split must find the two pin channels of the floorplan. No
# net need be shared by both, because the nets found here can each reach
# bank pins in one channel only.
set pin_heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend pin_heights [expr {$y / double($dbu)}]
      }
    }
  }
}
set pin_channels 0
set last_y {}
foreach y [lsort -real $pin_heights] {
  if {$last_y eq "" || $y - $last_y > $channel_span} {
    incr pin_channels
  }
  set last_y $y
}
if {$pin_channels != 2} {
  error "bank_drivers: the banks' signal pins lie in $pin_channels channels, not 2; the banks' layout has changed"
}
