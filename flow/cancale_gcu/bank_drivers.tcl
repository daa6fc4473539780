# ============================================================================
# bank_drivers.tcl
# One driver for each patch SRAM on nets shared by the SRAMs
# ============================================================================
# Sourced by the clock tree stage, after the SRAM taps and before timing
# repair. The four patch SRAMs share their address, write data, mask and
# enables, and the pairs stand at the two ends of the band, so a single
# driver leaves the far pins past their 0.595 ns slew limit. Each net that
# reaches more than one SRAM gets a buffer beside each SRAM's pins on it.
# A net that reaches one SRAM gets it when its driver is a single-drive
# cell further than sram_weak_driver_reach from the pins.

proc split_sram_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split_nets 0
  set split_buffers 0
  set weak_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Tie nets (A_DLY and the test inputs) carry no transition
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set by_sram [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::macros} {
        lassign [$iterm getAvgXY] found x y
        dict lappend by_sram [$inst getName] [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {[dict size $by_sram] == 0} {
      continue
    }
    if {[dict size $by_sram] == 1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {_1$} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set pins [lindex [dict values $by_sram] 0]
      set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
      if {abs($dx / double($dbu) - $x) + abs($dy / double($dbu) - $y) <= $::sram_weak_driver_reach} {
        continue
      }
      incr weak_nets
    }
    dict for {sram pins} $by_sram {
      set loads [lmap pin $pins {
        set iterm [lindex $pin 0]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set found [sta::find_pin $name]
        if {$found eq "NULL"} {
          error "bank_drivers: pin $name not found by the timer"
        }
        set found
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
      insert_buffer -buffer_cell $::bank_driver_buffer -load_pins $loads \
        -location [list $x $y] -buffer_name sram_driver_$split_buffers \
        -net_name sram_net_$split_buffers
      incr split_buffers
    }
    incr split_nets
  }
  puts "SRAM drivers: $split_buffers buffers on $split_nets nets, [expr {$split_nets - $weak_nets}] shared by the patch SRAMs, $weak_nets from a far single-drive cell"
  if {$split_nets == $weak_nets} {
    error "bank_drivers: no net reaches two patch SRAMs; the patch store has changed"
  }
}

split_sram_nets
