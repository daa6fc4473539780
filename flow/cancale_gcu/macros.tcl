# ============================================================================
# macros.tcl
# Lanes, patch SRAMs and the keep-outs around them
# ============================================================================

# Sizes and instance lists come from floorplan.tcl, read earlier in the same
# session. Lanes and SRAMs stand on the die edges at positions fixed by the
# outline.
proc place_block {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Northern lanes are flush with the north edge and face south; southern
# lanes stand on the south edge and face north. Every inner end points at
# the spur or the middle channel.
set lane_x [list \
  0.0 \
  [expr {$die_width - $lane_width}] \
  $channel_width \
  [expr {floor((2 * $channel_width + $lane_width) / $site_width + 1e-6) * $site_width}]]
set lane_y          [list $band_top $band_top 0.0 0.0]
set lane_orientation {MX R180 R0 MY}
foreach lane $lanes x $lane_x y $lane_y orientation $lane_orientation {
  place_block $lane $x $y $orientation
}

# ----------------------------------------------------------------------------
# Patch SRAMs
# ----------------------------------------------------------------------------
# One facing pair at each end of the band. Each SRAM stands against a lane
# row, so that the pair spans the band's height and its pin channel is the
# band between them: no band rows lie beyond an SRAM, and no wire has to
# cross one. With the pair centred in the band, the wires of cells placed
# beyond the SRAMs would cross them where only TopMetal1 runs upright and
# congest global routing there. The pairs stand one channel width in from
# the die edges, which leaves the clock trunk its way up the west channel
# into the band. The lower SRAM of a pair is mirrored so that both pin edges face
# the pair's channel; the eastern pair mirrors the western one.
set west_x       $channel_width
set east_x       [expr {$die_width - $channel_width - $sram_width}]
set upper_y      [expr {$band_top - $sram_height}]
set sram_x           [list $west_x $west_x $east_x $east_x]
set sram_y           [list $upper_y $band_bottom $upper_y $band_bottom]
set sram_orientation {R0 MX MY R180}
foreach sram $srams x $sram_x y $sram_y orientation $sram_orientation {
  place_block $sram $x $y $orientation
}

# ----------------------------------------------------------------------------
# Routing keep-outs over the lanes
# ----------------------------------------------------------------------------
# The top routes nothing over a lane. Metal1 to Metal5 are blocked except
# for a strip along the pin edge as deep as the lane's pins, and TopMetal1
# is blocked whole. Supply vias to the lanes' TopMetal1 pins stay allowed.
foreach lane $lanes {
  set box [$lane getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set pin_depth 0.0
  set faces_north 1
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set faces_north 0
      set depth [expr {([$pin_box yMax] - [$box yMin]) / double($dbu)}]
    } else {
      set depth [expr {([$box yMax] - [$pin_box yMin]) / double($dbu)}]
    }
    set pin_depth [expr {max($pin_depth, $depth)}]
  }
  set strip [expr {$pin_depth + 0.5}]
  if {$faces_north} {
    set covered [list $x0 $y0 $x1 [expr {$y1 - $strip}]]
  } else {
    set covered [list $x0 [expr {$y0 + $strip}] $x1 $y1]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    create_obstruction -region $covered -layer $layer
  }
  create_obstruction -region [list $x0 $y0 $x1 $y1] -layer TopMetal1 -except_pg
}

# ----------------------------------------------------------------------------
# Routing keep-outs over the patch SRAMs
# ----------------------------------------------------------------------------
# Inside the SRAM, Metal4 holds supply pins 2.8 um wide every 11.2 um and
# obstructions between them, so that no Metal4 track crosses it. The global
# router counts only the obstructions and sends Metal4 wires over the SRAMs,
# which the detailed router then shorts to the supply pins. Metal4 is
# therefore blocked over each SRAM beyond a strip along its pin edge, and
# Metal5 and TopMetal1 cross it.
set sram_pin_strip 2.0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$sram getOrient] in {R0 MY}} {
    set y0 [expr {$y0 + $sram_pin_strip}]
  } else {
    set y1 [expr {$y1 - $sram_pin_strip}]
  }
  create_obstruction -region [list $x0 $y0 $x1 $y1] -layer Metal4 -except_pg
}

# ----------------------------------------------------------------------------
# Placement keep-outs in the southern channels
# ----------------------------------------------------------------------------
# The channels carry the clock trunk and the scan wiring. Soft blockages
# keep logic out and let the tree and repair buffers in.
set lane2_box [[lindex $lanes 2] getBBox]
set lane3_box [[lindex $lanes 3] getBBox]
set channel_top [expr {$band_bottom - $macro_halo}]
set channels [list \
  [list 0.0 [expr {[$lane2_box xMin] / double($dbu)}]] \
  [list [expr {[$lane2_box xMax] / double($dbu)}] [expr {[$lane3_box xMin] / double($dbu)}]] \
  [list [expr {[$lane3_box xMax] / double($dbu)}] $die_width]]
foreach channel $channels {
  lassign $channel x0 x1
  if {$x1 - $x0 > 40.0} {
    error [format "macros: channel from %.2f to %.2f um is wider than 40 um" $x0 $x1]
  }
  create_blockage -region [list $x0 0.0 $x1 $channel_top] -soft
}
