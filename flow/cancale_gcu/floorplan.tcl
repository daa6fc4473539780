# ============================================================================
# floorplan.tcl
# Top outline from the lane, patch SRAM and cell areas
# ============================================================================
# Lanes stand in two rows with their pin edges facing the band that crosses
# the die between them. The spur runs from the band to the north edge
# between the northern lanes. The southern row has three plain channels:
# west (clock trunk), middle (scan) and east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Lanes and patch SRAMs, by master, in name order
# ----------------------------------------------------------------------------
proc instances_of {master_name count} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: master $master_name is not loaded"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set lanes [instances_of [lindex $blocks 0] 4]
set srams [instances_of [lindex $macros 0] 4]

set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [expr {[$lane_master getWidth]  / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Channels and spur
# ----------------------------------------------------------------------------
# A channel is a whole number of sites within the 40 um limit. The spur
# spans the southern row's three channels, so both rows are equally wide.
set channel_width [expr {floor(40.0 / $site_width) * $site_width}]
set spur_width    [expr {3 * $channel_width}]
set die_width     [expr {ceil((2 * $lane_width + $spur_width) / $site_width - 1e-6) * $site_width}]

# ----------------------------------------------------------------------------
# Band height
# ----------------------------------------------------------------------------
# The band must hold a facing pair of patch SRAMs at each end, with a 90 um
# pin channel between them and a halo above and below the pair. It must
# also hold the top cells at the starting utilization, together with the
# spur. Rows lost to halos are counted: the lanes' along both band edges
# and the spur's sides, and each SRAM's on its three inner sides.
set sram_channel 90.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set spur_rows  [expr {($spur_width - 2 * $macro_halo) * ($lane_height - $macro_halo)}]
set sram_lost  [expr {4 * ($sram_width + $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set band_for_cells [expr {($cell_area / $core_utilization - $spur_rows + $sram_lost) / $die_width + 2 * $macro_halo}]
set band_for_srams [expr {2 * $sram_height + $sram_channel + 4 * $macro_halo}]
set band_height [expr {ceil(max($band_for_cells, $band_for_srams) / $row_height) * $row_height}]

# Lanes stand on the south and north edges. The band's floor is the first
# row boundary above the southern lanes, and the die is a whole number of
# rows high, so the band takes up what is left over.
set band_bottom [expr {ceil($lane_height / $row_height - 1e-6) * $row_height}]
set die_height  [expr {ceil(($band_bottom + $band_height + $lane_height) / $row_height - 1e-6) * $row_height}]

# A frozen outline replaces the derived height; its width follows the lanes
if {[llength $die_size] == 2} {
  lassign $die_size frozen_width frozen_height
  if {abs($frozen_width - $die_width) > 0.001 || $frozen_height < $die_height} {
    error [format "floorplan: frozen outline %s x %s um does not hold %.2f x %.2f um" \
      $frozen_width $frozen_height $die_width $die_height]
  }
  set die_height $frozen_height
}
set band_top    [expr {$die_height - $lane_height}]
set band_height [expr {$band_top - $band_bottom}]

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > 1.25} {
  error [format "floorplan: outline %.2f x %.2f um has an aspect ratio of %.3f, over 1.25" \
    $die_width $die_height $aspect]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# The first and last rows go: the pins on the north and south edges would
# block their rails' vias.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= round($die_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Outline record
# ----------------------------------------------------------------------------
set lines [list \
  [format "%-26s %10.2f x %.2f um" "lane"               $lane_width $lane_height] \
  [format "%-26s %10.0f um2"       "top cell area"      $cell_area] \
  [format "%-26s %10.2f"           "target utilization" $core_utilization] \
  [format "%-26s %10.2f um"        "band for the SRAMs" $band_for_srams] \
  [format "%-26s %10.2f um"        "band for the cells" $band_for_cells] \
  [format "%-26s %10.2f um"        "band"               $band_height] \
  [format "%-26s %10.2f um"        "spur"               [expr {$die_width - 2 * $lane_width}]] \
  [format "%-26s %10.2f um"        "channels"           $channel_width] \
  [format "%-26s %10.2f x %.2f um" "die"                $die_width $die_height] \
  [format "%-26s %10.3f"           "aspect ratio"       $aspect]]
set handle [open $stage_dir/outline.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
