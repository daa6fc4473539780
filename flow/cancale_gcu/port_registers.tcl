# ============================================================================
# port_registers.tcl
# The spur kept for the north port registers during global placement
# ============================================================================
# The spur (three channel widths between the northern lanes) is the only
# way from the north pins to the band. Left open, the placer filled it with
# the miss arbiter (135,000 um2 of cells against the spur's 140,000 um2),
# and global routing then overflowed at its mouth while the fill inputs'
# hold delay cells found no room. The fill input and tile request
# registers are set in rows at the spur's north end, under their pins, and
# held fixed, and a hard blockage keeps every other cell out of the spur.
# Both are released after global placement (drop_fences), so that port
# buffers, repair and hold cells may use the free spur. (An exclusive fence
# for the registers alone stopped the placer: GPL-0305 at 0.06 density.)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_dbu  [expr {round(3.78 * $dbu)}]
set site_dbu [expr {round(0.48 * $dbu)}]

# Spur: between the northern lanes, from the band's top to the die's top
set spur_west -1
set spur_east -1
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > 0} {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMin] == 0} {
      set spur_west [$box xMax]
    } else {
      set spur_east [$box xMin]
    }
  }
}
if {$spur_west < 0 || $spur_east <= $spur_west} {
  error "port_registers: the spur between the northern lanes was not found"
}
set halo [expr {round($macro_halo * $dbu)}]
set left  [expr {int(ceil(($spur_west + $halo) / double($site_dbu))) * $site_dbu}]
set right [expr {$spur_east - $halo}]

# Registers on the north ports: a flip-flop whose data input is an input
# port's net, or whose output is an output port's net; with its pin's x
set found {}
foreach pattern $spur_port_names {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] has_pin pin_x pin_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {([$bterm getIoType] eq "INPUT" && $pin eq "D") ||
          ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q")} {
        dict set found [$inst getName] $pin_x
      }
    }
  }
}
if {[dict size $found] == 0} {
  error "port_registers: no north port register found for the spur"
}

# Rows from the spur's north end down, in the pins' order west to east.
# The die's last row is cut (floorplan.tcl), so the first row is the one
# below it. (Filled column by column instead, the registers left 3,857
# congested gcells at global route against 2,660.)
set order [lsort -integer -stride 2 -index 1 $found]
set y [expr {([$die yMax] / $row_dbu - 2) * $row_dbu}]
set x $left
set rows 1
foreach {name pin_x} $order {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $right} {
    set x $left
    set y [expr {$y - $row_dbu}]
    incr rows
  }
  $inst setOrient [expr {($y / $row_dbu) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
set blockage [odb::dbBlockage_create $block [expr {$spur_west + $halo}] [expr {$band_top + $halo}] \
  [expr {$spur_east - $halo}] [$die yMax]]
puts [format "Spur: %d north port registers in %d rows at its north end; blockage %.2f x %.2f um" \
  [dict size $found] $rows [expr {($spur_east - $spur_west - 2 * $halo) / double($dbu)}] \
  [expr {([$die yMax] - $band_top - $halo) / double($dbu)}]]
