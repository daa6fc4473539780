# ============================================================================
# check.tcl
# Lane floorplan rules: bank column and pin channels
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -index 0 $banks]
if {[llength $banks] != 4} {
  puts "expected 4 banks, found [llength $banks]"
  incr level_failures
}

# Orientation as planned, flush with the core's west edge
set core [$block getCoreArea]
foreach bank $banks orientation {MX R0 MX R0} {
  set inst [lindex $bank 1]
  if {[$inst getOrient] ne $orientation} {
    puts "bank [lindex $bank 0] is [$inst getOrient], planned $orientation"
    incr level_failures
  }
  if {[[$inst getBBox] xMin] != [$core xMin]} {
    puts "bank [lindex $bank 0] is not flush with the core's west edge"
    incr level_failures
  }
}

# Pin channels between the banks of each pair
foreach {lower upper} {0 1 2 3} {
  set upper_box [[lindex $banks $upper 1] getBBox]
  set lower_box [[lindex $banks $lower 1] getBBox]
  set channel [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]
  if {$channel < 60.0 || $channel > 130.0} {
    puts "pin channel between banks $lower and $upper is $channel um, outside 60 to 130 um"
    incr level_failures
  }
}
