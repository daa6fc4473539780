# ============================================================================
# port_registers.tcl
# The spur kept for the north port registers during global placement
# ============================================================================
# The spur (three channel widths between the northern lanes) is the only
# way from the north pins to the band. Left open, the placer fills it with
# the miss arbiter (135,000 um2 of cells against the spur's 140,000 um2),
# and global routing then overflows at its mouth while the fill inputs'
# hold delay cells find no room. The fill input registers are set in rows
# at the spur's mouth and the tile request registers in rows at its north
# end, under their pins, and held there, and a hard blockage keeps every
# other cell out of the spur. Both are released after global placement
# (drop_fences), so that port buffers, repair and hold cells may use the
# free spur. With all the registers at the north end, their inputs and
# outputs would both run the spur's length and congest it. An exclusive
# fence for the registers alone stops the placer (GPL-0305).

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
set direction {}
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
        dict set direction [$inst getName] [$bterm getIoType]
      }
    }
  }
}
if {[dict size $found] == 0} {
  error "port_registers: no north port register found for the spur"
}

# Output registers in rows from the spur's north end down, under their
# pins; input registers in rows from the spur's mouth up, so that only the
# port wires run the spur's length. Each group in the pins' order west to
# east. The die's last row is cut (floorplan.tcl).
proc spur_rows {block names_x left right first_row step} {
  set row_dbu [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set row $first_row
  set x $left
  set rows 1
  foreach {name pin_x} [lsort -integer -stride 2 -index 1 $names_x] {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set x $left
      incr row $step
      incr rows
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {$row * $row_dbu}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  return $rows
}
set inputs {}
set outputs {}
dict for {name pin_x} $found {
  if {[dict get $direction $name] eq "INPUT"} {
    dict set inputs $name $pin_x
  } else {
    dict set outputs $name $pin_x
  }
}
set rows [spur_rows $block $outputs $left $right [expr {[$die yMax] / $row_dbu - 2}] -1]
set mouth_row [expr {($band_top + 2 * $halo + $row_dbu - 1) / $row_dbu}]
incr rows [spur_rows $block $inputs $left $right $mouth_row 1]
set blockage [odb::dbBlockage_create $block [expr {$spur_west + $halo}] [expr {$band_top + $halo}] \
  [expr {$spur_east - $halo}] [$die yMax]]
puts [format "Spur: %d output registers under the pins, %d input registers at the mouth, %d rows; blockage %.2f x %.2f um" \
  [dict size $outputs] [dict size $inputs] $rows [expr {($spur_east - $spur_west - 2 * $halo) / double($dbu)}] \
  [expr {([$die yMax] - $band_top - $halo) / double($dbu)}]]
