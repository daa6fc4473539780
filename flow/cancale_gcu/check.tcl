# ============================================================================
# check.tcl
# Top floorplan rules on the placed database
# ============================================================================
# Outline, channels, macro orientations, pin sides, keep-outs over the
# lanes, supply wiring over the lanes and the band and spur utilization.
# Each rule prints one line; a broken rule counts as a level failure.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc level_rule {passed text} {
  puts [format "  %-4s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr ::level_failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc boxes_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set lanes [boxes_of [lindex $blocks 0]]
set srams [boxes_of [lindex $macros 0]]
set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# ----------------------------------------------------------------------------
# Outline and channels
# ----------------------------------------------------------------------------
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
level_rule [expr {$aspect <= 1.25}] [format "outline %.2f x %.2f um, aspect %.3f (at most 1.25)" \
  $die_width $die_height $aspect]

level_rule [expr {[llength $lanes] == 4 && [llength $srams] == 4}] \
  "[llength $lanes] lanes and [llength $srams] patch SRAMs"
lassign $lanes lane0 lane1 lane2 lane3
lassign $srams sram0 sram1 sram2 sram3

set west_channel   [um [[$lane2 getBBox] xMin]]
set middle_channel [um [expr {[[$lane3 getBBox] xMin] - [[$lane2 getBBox] xMax]}]]
set east_channel   [expr {$die_width - [um [[$lane3 getBBox] xMax]]}]
foreach name {west middle east} width [list $west_channel $middle_channel $east_channel] {
  level_rule [expr {$width > 0 && $width <= 40.0}] [format "%s channel %.2f um (at most 40)" $name $width]
}
set spur_from [um [[$lane0 getBBox] xMax]]
set spur_to   [um [[$lane1 getBBox] xMin]]
set band_from [um [[$lane2 getBBox] yMax]]
set band_to   [um [[$lane0 getBBox] yMin]]
level_rule [expr {$spur_to - $spur_from >= 100.0}] [format "spur %.2f um wide" [expr {$spur_to - $spur_from}]]
level_rule [expr {abs($band_to - [um [[$lane1 getBBox] yMin]]) < 0.01 &&
                  abs($band_from - [um [[$lane3 getBBox] yMax]]) < 0.01}] \
  [format "band %.2f um high between aligned lane rows" [expr {$band_to - $band_from}]]

# ----------------------------------------------------------------------------
# Macro orientations and places
# ----------------------------------------------------------------------------
# Lane pin edges face the band and their inner ends the spur; each SRAM
# pair faces its pin channel at one end of the band.
foreach inst [concat $lanes $srams] orientation {MX R180 R0 MY R0 MX MY R180} {
  level_rule [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] [$inst getOrient], [$inst getPlacementStatus] (expected $orientation, fixed)"
}
level_rule [expr {[[$lane0 getBBox] yMax] == [$die yMax] && [[$lane2 getBBox] yMin] == [$die yMin]}] \
  "lane rows stand on the north and south edges"
# Each SRAM stands against a lane row, within the band's ends and at most
# one channel (40 um) in from the die edge, so that no band rows lie beyond
# it and the west channel stays open up into the band
foreach sram $srams {
  set box [$sram getBBox]
  set inside [expr {[um [$box yMin]] >= $band_from - 0.001 && [um [$box yMax]] <= $band_to + 0.001}]
  set against [expr {abs([um [$box yMin]] - $band_from) < 0.01 || abs([um [$box yMax]] - $band_to) < 0.01}]
  set inset [expr {min([um [$box xMin]], $die_width - [um [$box xMax]])}]
  level_rule [expr {$inside && $against && $inset <= 40.0}] \
    [format "%s in the band against a lane row, %.2f um from the die edge (at most 40)" [$sram getName] $inset]
}
set west_pins_from [um [[$sram1 getBBox] yMax]]
set west_pins_to   [um [[$sram0 getBBox] yMin]]
set east_pins_from [um [[$sram3 getBBox] yMax]]
set east_pins_to   [um [[$sram2 getBBox] yMin]]
level_rule [expr {$west_pins_to - $west_pins_from >= 90.0 && $east_pins_to - $east_pins_from >= 90.0}] \
  [format "SRAM pin channels %.2f and %.2f um (at least 90)" \
    [expr {$west_pins_to - $west_pins_from}] [expr {$east_pins_to - $east_pins_from}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Each group: edge, then the span along it that the pins must lie in
set pin_rules [list \
  {fill_* tile_req_*}        north $spur_from      $spur_to \
  {pix_*}                    east  $east_pins_from $east_pins_to \
  {reg_*}                    west  $west_pins_from $west_pins_to \
  {scan_* test_mode}         south [um [[$lane2 getBBox] xMax]] [um [[$lane3 getBBox] xMin]] \
  {clk rst_n}                south 0.0             $west_channel]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr unplaced
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$y > $die_height - 2 ? "north" : $y < 2 ? "south" : $x < 2 ? "west" : $x > $die_width - 2 ? "east" : "inside"}]
  set along [expr {$edge in {north south} ? $x : $y}]
  set matched 0
  foreach {patterns rule_edge from to} $pin_rules {
    foreach pattern $patterns {
      if {!$matched && [string match $pattern $name]} {
        set matched 1
        set ok [expr {$edge eq $rule_edge && $along >= $from && $along <= $to}]
        if {!$ok} {
          level_rule 0 [format "pin %s on the %s edge at %.2f um, expected %s %.2f to %.2f um" \
            $name $edge $along $rule_edge $from $to]
        }
      }
    }
  }
  if {!$matched} {
    level_rule 0 "pin $name belongs to no interface"
  }
}
level_rule [expr {$unplaced == 0}] "$unplaced ports without a pin; every other pin on its side"

# ----------------------------------------------------------------------------
# Keep-outs over the lanes
# ----------------------------------------------------------------------------
# Every lane is covered on TopMetal1 and, apart from its pin strip, on
# Metal1 to Metal5, so the top routes nothing across it.
foreach lane $lanes {
  set box [$lane getBBox]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    set layer [[$shape getTechLayer] getName]
    set overlap_x [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
    set overlap_y [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
    if {$overlap_x >= [$box getDX] && $overlap_y >= [$box getDY] - 3 * $dbu} {
      lappend covered $layer
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  level_rule [expr {[llength $missing] == 0}] "[$lane getName] routing keep-outs, missing: [expr {$missing eq {} ? {none} : $missing}]"
}

# Top supply wiring over a lane: TopMetal2 straps and their vias only
set stray 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    level_rule 0 "supply net $net_name missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        continue
      }
      foreach lane $lanes {
        set box [$lane getBBox]
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
            [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
          incr stray
        }
      }
    }
  }
}
level_rule [expr {$stray == 0}] "$stray top supply shapes below TopMetal2 over the lanes"
level_rule [expr {$max_route_layer eq "TopMetal1"}] "top signal routing up to $max_route_layer (TopMetal1)"

# ----------------------------------------------------------------------------
# Band and spur utilization
# ----------------------------------------------------------------------------
# Cell area over the rows of the band and spur; macros, halos and the
# channels hold no rows or carry soft blockages. Synthesis sized the outline
# at the starting utilization, and repair adds up to ten points.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $band_from} {
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set cell_area 0.0
set cells_in_lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    if {[$box xMin] < [$lane_box xMax] && [$box xMax] > [$lane_box xMin] &&
        [$box yMin] < [$lane_box yMax] && [$box yMax] > [$lane_box yMin]} {
      incr cells_in_lanes
    }
  }
  if {[um [$box yMin]] >= $band_from} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
level_rule [expr {$cells_in_lanes == 0}] "$cells_in_lanes top cells over a lane"
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
level_rule [expr {$utilization <= $core_utilization + 0.10}] [format \
  "band and spur utilization %.1f %% (%.0f of %.0f um2; start %.0f %%, at most %.0f %% after repair)" \
  [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $core_utilization}] \
  [expr {100 * ($core_utilization + 0.10)}]]
