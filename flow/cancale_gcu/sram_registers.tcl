# ============================================================================
# sram_registers.tcl
# Patch SRAM read registers beside their data pins
# ============================================================================
# Each read data register (the flip-flop whose data reaches it from an
# A_DOUT pin, directly or through its enable logic) is set in the rows just
# outside the SRAM's pin-edge halo at its pin's x, and held there through
# global placement (drop_fences in place_global.tcl). Left free, the placer
# pulls them towards row setup, and the SRAM read outputs then drive past
# their 64 fF limit and miss setup.

proc place_sram_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_dbu [expr {round(0.48 * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set placed 0
  set worst 0.0

  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $::macros} {
      continue
    }
    set box [$sram getBBox]
    # R0 and MY keep the pins on the lower edge, MX and R180 turn them up
    set pins_low [expr {[$sram getOrient] in {R0 MY}}]

    # Read registers with their pins' x
    set found {}
    foreach iterm [$sram getITerms] {
      if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] has_pin pin_x pin_y
      set register [read_register [$iterm getNet]]
      if {$register eq ""} {
        error "sram_registers: no read register on [$sram getName]/[[$iterm getMTerm] getName]"
      }
      dict set found [$register getName] $pin_x
    }
    if {[dict size $found] == 0} {
      error "sram_registers: [$sram getName] has no read register"
    }

    # Rows outside the pin-edge halo, nearest first, spanning the pins
    set pin_xs [dict values $found]
    set west [tcl::mathfunc::min {*}$pin_xs]
    set east [tcl::mathfunc::max {*}$pin_xs]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > $west - 20 * $dbu || [$row_box xMax] < $east + 20 * $dbu} {
        continue
      }
      if {$pins_low && [$row_box yMax] <= [$box yMin] - $halo} {
        lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin] [$row getOrient] \
          [$row_box xMin] [$row_box xMax]]
      } elseif {!$pins_low && [$row_box yMin] >= [$box yMax] + $halo} {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin] [$row getOrient] \
          [$row_box xMin] [$row_box xMax]]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::sram_register_rows - 1}]]
    if {[llength $rows] < $::sram_register_rows} {
      error "sram_registers: fewer than $::sram_register_rows rows beside [$sram getName]'s pins"
    }

    # West to east: each register goes to the nearest row still free at
    # its pin's x, or else to the row whose free space begins nearest it
    set cursor [lmap row $rows {lindex $row 3}]
    foreach {name pin_x} [lsort -integer -stride 2 -index 1 $found] {
      set inst [$block findInst $name]
      set width [[$inst getMaster] getWidth]
      set want [expr {($pin_x - $width / 2) / $site_dbu * $site_dbu}]
      set chosen -1
      for {set r 0} {$r < [llength $rows]} {incr r} {
        if {[lindex $cursor $r] <= $want} {
          set chosen $r
          break
        }
      }
      if {$chosen < 0} {
        set chosen 0
        for {set r 1} {$r < [llength $rows]} {incr r} {
          if {[lindex $cursor $r] < [lindex $cursor $chosen]} {
            set chosen $r
          }
        }
      }
      lassign [lindex $rows $chosen] distance y orient row_west row_east
      set x [expr {max($want, [lindex $cursor $chosen])}]
      if {$x + $width > $row_east} {
        error "sram_registers: $name does not fit in the rows beside [$sram getName]"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lset cursor $chosen [expr {$x + $width}]
      set worst [expr {max($worst, abs($x + $width / 2 - $pin_x) / double($dbu))}]
      incr placed
    }
  }
  puts [format "SRAM read registers: %d beside their pins, at most %.1f um from their pins' x" $placed $worst]
}

# The flip-flop whose data input a read output's net reaches, directly or
# through at most three cells of logic (synthesis builds the enable mux
# from NAND gates)
proc read_register {net} {
  set nets [list $net]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

place_sram_registers
