# ============================================================================
# port_chains.tcl
# North port cells in columns under their pins
# ============================================================================
# Hold repair puts three delay cells on each fill input's pin net, and
# legalization packs them with the port buffers into the spur's north end
# in no order, which overflows global routing under the pins. The cells of
# each north input's chain that stand in the spur's northmost
# port_chain_depth are set here one a row in a column, in chain order, with
# the columns in the pins' order west to east. The buffers of each north
# output take the row below the output registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set row_dbu  [expr {round(3.78 * $dbu)}]
set site_dbu [expr {round(0.48 * $dbu)}]
set floor    [expr {[$die yMax] - round($port_chain_depth * $dbu)}]

# ----------------------------------------------------------------------------
# Spur between the northern lanes
# ----------------------------------------------------------------------------
set spur_west -1
set spur_east -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > 0} {
    if {[$box xMin] == 0} {
      set spur_west [$box xMax]
    } else {
      set spur_east [$box xMin]
    }
  }
}
if {$spur_west < 0 || $spur_east <= $spur_west} {
  error "port_chains: the spur between the northern lanes was not found"
}
set halo  [expr {round($macro_halo * $dbu)}]
set left  [expr {int(ceil(($spur_west + $halo) / double($site_dbu))) * $site_dbu}]
set right [expr {$left + (($spur_east - $halo - $left) / $site_dbu) * $site_dbu}]

# ----------------------------------------------------------------------------
# Chains of single-input cells at the north pins
# ----------------------------------------------------------------------------
proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { incr inputs }
      OUTPUT  { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_iterms {net direction} {
  lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq $direction ? $iterm : [continue]}}
}

# From an input pin along nets with one load, up to the first cell that is
# not a single stage or stands south of the floor
proc input_chain {bterm floor} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [net_iterms $net INPUT]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![single_stage $inst] || [lindex [$inst getLocation] 1] < $floor} {
      break
    }
    lappend cells $inst
    set net [[$inst getFirstOutput] getNet]
  }
  return $cells
}

# The same back from an output pin, ending with the cell nearest the pin
proc output_chain {bterm floor} {
  set cells {}
  set net [$bterm getNet]
  set loads 0
  while {$net ne "NULL" && [llength [net_iterms $net INPUT]] == $loads} {
    set drivers [net_iterms $net OUTPUT]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {![single_stage $inst] || [lindex [$inst getLocation] 1] < $floor} {
      break
    }
    set cells [linsert $cells 0 $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads 1
  }
  return $cells
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found || $pin_y < [$die yMax] - $row_dbu || $pin_x < $spur_west || $pin_x > $spur_east} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [input_chain $bterm $floor]
    if {[llength $cells] > 0} {
      lappend inputs [list $pin_x $cells [$bterm getNet]]
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_chain $bterm $floor]
    if {[llength $cells] > 0} {
      lappend outputs [list $pin_x $cells]
    }
  }
}
if {[llength $inputs] == 0} {
  error "port_chains: no north input has a chain of buffers or delay cells"
}

# ----------------------------------------------------------------------------
# Output buffers below the output registers
# ----------------------------------------------------------------------------
# The output registers fill rows from the north end down (port_registers.tcl)
set register_row [expr {[$die yMax] / $row_dbu - 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
      [$box xMin] >= $spur_west && [$box xMax] <= $spur_east && [$box yMin] >= $floor} {
    set register_row [expr {min($register_row, [$box yMin] / $row_dbu)}]
  }
}

proc place_cell {inst x row row_dbu} {
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {$row * $row_dbu}]
  $inst setPlacementStatus PLACED
}

set row [expr {$register_row - 1}]
set x $left
foreach output [lsort -integer -index 0 $outputs] {
  foreach inst [lindex $output 1] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set x $left
      incr row -1
    }
    place_cell $inst $x $row $row_dbu
    set x [expr {$x + $width}]
  }
}
if {$x > $left} {
  incr row -1
}

# ----------------------------------------------------------------------------
# Input chains in columns
# ----------------------------------------------------------------------------
set column_width 0
foreach input $inputs {
  foreach inst [lindex $input 1] {
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
  }
}
set columns   [expr {($right - $left) / $column_width}]
set inputs    [lsort -integer -index 0 $inputs]
set free_rows [lrepeat $columns $row]
set index 0
foreach input $inputs {
  set column [expr {$index * $columns / [llength $inputs]}]
  set row [lindex $free_rows $column]
  foreach inst [lindex $input 1] {
    place_cell $inst [expr {$left + $column * $column_width}] $row $row_dbu
    incr row -1
  }
  lset free_rows $column $row
  incr index
}
set lowest [expr {([tcl::mathfunc::min {*}$free_rows] + 1) * $row_dbu}]
if {$lowest < $floor} {
  error [format "port_chains: the columns reach y = %.2f um, south of the spur's northmost %.0f um" \
    [expr {$lowest / double($dbu)}] $port_chain_depth]
}

# ----------------------------------------------------------------------------
# Hold, repaired again with the chains' own nets held
# ----------------------------------------------------------------------------
# The columns shorten the wires that the first repair counted on, so the
# fill input registers lose hold on the estimate. Delay cells
# on a chain's own nets would stand under the pins again, so those nets are
# held and the new cells go on the nets down the spur.
set held {}
foreach input $inputs {
  lassign $input pin_x cells net
  lappend held $net
  foreach inst [lrange $cells 0 end-1] {
    lappend held [[$inst getFirstOutput] getNet]
  }
}
foreach net $held {
  $net setDoNotTouch 1
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
foreach net $held {
  $net setDoNotTouch 0
}
puts [format "Port chains: %d north inputs in %d columns down to y = %.2f um, %d north outputs, %d cells from hold repair" \
  [llength $inputs] $columns [expr {$lowest / double($dbu)}] [llength $outputs] \
  [expr {[llength [$block getInsts]] - $before}]]
legalize
