# ============================================================================
# fences.tcl
# Miss arbiter held in the band, out of the spur
# ============================================================================
# Left free, the placer put the arbiter in the spur beside the fill pins,
# and the spur then had no room for the hold delay cells of the fill
# inputs: legalizing them scattered the arbiter over 800 um and cost 7 ns
# of setup. The arbiter is fenced into the band's middle, north of row
# setup, and the spur keeps the fill input and tile request registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend lane_boxes [$inst getBBox]
  }
}
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set spur_west 0
set spur_east [[$block getDieArea] xMax]
foreach box $lane_boxes {
  if {[$box yMin] == 0} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMin] == 0} {
      set spur_west [$box xMax]
    } else {
      set spur_east [$box xMin]
    }
  }
}

set half_width [expr {round($arbiter_fence_width / 2.0 * $dbu)}]
set middle [expr {($spur_west + $spur_east) / 2}]
set fence_top [expr {$band_top - round($macro_halo * $dbu)}]
set fence_bottom [expr {$fence_top - round($arbiter_fence_height * $dbu)}]
if {$fence_bottom <= $band_bottom} {
  error "fences: the arbiter fence does not fit in the band"
}

set region [odb::dbRegion_create $block arbiter_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half_width}] $fence_bottom [expr {$middle + $half_width}] $fence_top
set group [odb::dbGroup_create $region arbiter_band]
set tie_masters [list [lindex $tie_lo 0] [lindex $tie_hi 0]]
set cone_queue {}
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_miss_arbiter.*" $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set port_side 0
  foreach pattern $arbiter_port_registers {
    if {[string match $pattern $name]} {
      set port_side 1
    }
  }
  if {!$port_side} {
    $group addInst $inst
    incr fenced
    lappend cone_queue $inst
  }
}

# The netlist is flat, so the arbiter's logic is found as the fan-in
# cones of its registers, back to the nearest register, port or macro
set registers $fenced
for {set index 0} {$index < [llength $cone_queue]} {incr index} {
  foreach iterm [[lindex $cone_queue $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$cell getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] ||
          [$master getName] in $tie_masters} {
        continue
      }
      $group addInst $cell
      incr fenced
      lappend cone_queue $cell
    }
  }
}
puts [format "Fence arbiter_band: %d registers and %d logic cells in %.0f x %.0f um" \
  $registers [expr {$fenced - $registers}] $arbiter_fence_width $arbiter_fence_height]
