# ============================================================================
# port_registers.tcl
# Port registers under their pins during global placement
# ============================================================================
# Each input's register (its data input on the port's net) and each
# output's register (its output on the port's net) is set in the rows just
# below the pin edge, at its pin's x, and held there until the clock tree
# stage (drop_fences). Left free, the placer pulls the fill data registers
# towards the banks they feed, and the inputs' hold delay cells then drive
# long wires and the port paths miss their 4.08 ns budget.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round(0.48 * $dbu)}]

# Registers with their pins' x
set found {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] has_pin pin_x pin_y
  if {!$has_pin} {
    error "port_registers: port [$bterm getName] has no pin"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [dict exists $found [$inst getName]]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {([$bterm getIoType] eq "INPUT" && $pin eq "D") ||
        ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q")} {
      dict set found [$inst getName] $pin_x
    }
  }
}
if {[dict size $found] == 0} {
  error "port_registers: no port register found"
}

# Rows under the pin edge, top first, that span the pins
set pin_xs [dict values $found]
set zone_west [tcl::mathfunc::min {*}$pin_xs]
set zone_east [tcl::mathfunc::max {*}$pin_xs]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $zone_west - 20 * $dbu && [$box xMax] >= $zone_east} {
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  }
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$port_register_rows - 1}]]
if {[llength $rows] < $port_register_rows} {
  error "port_registers: fewer than $port_register_rows rows span the pin zone"
}
# From the inner end, where the fill pins crowd, westwards: each register
# goes to the highest row still free at its pin's x, or else to the row
# whose free space ends nearest to it
set cursor [lmap row $rows {lindex $row 3}]
foreach {name pin_x} [lsort -integer -decreasing -stride 2 -index 1 $found] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set want [expr {($pin_x - $width / 2) / $site_dbu * $site_dbu}]
  set chosen -1
  for {set r 0} {$r < [llength $rows]} {incr r} {
    if {[lindex $cursor $r] >= $want + $width} {
      set chosen $r
      break
    }
  }
  if {$chosen < 0} {
    set chosen 0
    for {set r 1} {$r < [llength $rows]} {incr r} {
      if {[lindex $cursor $r] > [lindex $cursor $chosen]} {
        set chosen $r
      }
    }
  }
  lassign [lindex $rows $chosen] y orient row_west row_east
  set x [expr {min($want, ([lindex $cursor $chosen] - $width) / $site_dbu * $site_dbu)}]
  if {$x < $row_west} {
    error "port_registers: $name does not fit in the rows under the pins"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset cursor $chosen $x
}
set spread 0.0
dict for {name pin_x} $found {
  set inst [$block findInst $name]
  set centre [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
  set spread [expr {max($spread, abs($centre - $pin_x) / double($dbu))}]
}
puts [format "Port registers: %d in the %d rows under the pins, at most %.1f um from their pins' x" \
  [dict size $found] [llength $rows] $spread]
