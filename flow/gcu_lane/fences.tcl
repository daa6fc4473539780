# ============================================================================
# fences.tcl
# Bank pin channels fenced for the banks' own cells
# ============================================================================
# Left open, the pin channels fill with unrelated logic whose nets can
# leave only by the channel's east mouth, about 1.3 mm round. Each channel
# takes only the cells wired straight to its pair's signal pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_height  3.78

# Channel boxes on whole rows
set channel_bottom [list \
  [expr {$core_y + $bank_height}] \
  [expr {$core_y + 3 * $bank_height + $bank_channel + $bank_gap}]]
set fence_east [expr {$core_x + $bank_width + $macro_halo + $fence_overhang}]
set fences {}
foreach bottom $channel_bottom pair {0 1} {
  set y_low  [expr {$core_y + ceil(($bottom + $macro_halo - $core_y) / $row_height - 1e-6) * $row_height}]
  set y_high [expr {$core_y + floor(($bottom + $bank_channel - $macro_halo - $core_y) / $row_height + 1e-6) * $row_height}]
  set region [odb::dbRegion_create $block bank_channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_x * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($fence_east * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region bank_channel_$pair]
  lappend fences [list $pair $group [expr {($fence_east - $core_x) * ($y_high - $y_low)}]]
}

# Pair of each bank by height: banks 0 and 1 face the lower channel
set pair_of {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    dict set pair_of [$inst getName] [expr {$y < $core_y + 2 * $bank_height + $bank_channel ? 0 : 1}]
  }
}

# Cells on the banks' signal nets, unless they also serve the other pair
array unset cell_pairs
foreach inst [$block getInsts] {
  if {![dict exists $pair_of [$inst getName]]} {
    continue
  }
  set pair [dict get $pair_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] > $fence_max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      lappend cell_pairs([$cell getName]) $pair
    }
  }
}
set fenced {0 0 1 0}
set fenced_area {0 0.0 1 0.0}
foreach name [array names cell_pairs] {
  set pairs [lsort -unique $cell_pairs($name)]
  if {[llength $pairs] != 1} {
    continue
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  [lindex [lindex $fences $pairs] 1] addInst $inst
  dict incr fenced $pairs
  dict set fenced_area $pairs [expr {[dict get $fenced_area $pairs] + \
    [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach fence $fences {
  lassign $fence pair group area
  puts [format "Fence bank_channel_%d: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $pair \
    [dict get $fenced $pair] [dict get $fenced_area $pair] $area \
    [expr {100.0 * [dict get $fenced_area $pair] / $area}]]
}
