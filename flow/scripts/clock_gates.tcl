# ============================================================================
# clock_gates.tcl
# Clock gates split by the position of their registers
# ============================================================================
# Sourced by the clock tree stage before the tree is built, where the level
# sets clock_gate_max_sinks. Synthesis gives each enable one clock gate,
# however many registers it has and however far apart they lie; a gate
# over hundreds of scattered registers needs a deep tree behind it, and the
# tree builder then delays every other branch to match. Here the registers
# of a gate with more than clock_gate_max_sinks are bisected by position,
# along the longer side of their extent, until no group is larger, and each
# group but the first gets a copy of the gate at its centre, on the same
# clock, enable and test enable nets. Every register keeps the same gating
# function.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Groups of {pin x y}, each at most limit large and, where the level sets
# clock_gate_max_extent, no longer than that on either side (database units)
proc bisect_sinks {sinks limit extent} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $extent} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
                 [bisect_sinks [lrange $sorted $half end] $limit $extent]]
}

proc group_centre {group} {
  set count [llength $group]
  return [list [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}] \
               [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]]
}

set extent_limit [expr {[info exists clock_gate_max_extent] ? round($clock_gate_max_extent * $dbu) : 1 << 40}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set split_gates 0
set gate_copies 0
foreach gate $gates {
  set output [$gate getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [bisect_sinks $sinks $clock_gate_max_sinks $extent_limit]
  if {[llength $groups] == 1} {
    continue
  }
  set master [$gate getMaster]
  # The first group keeps the gate, which moves to its centre
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block $master $name]
    if {$clone eq "NULL"} {
      error "clock_gates: could not create $name"
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    $net setSigType [$gated_net getSigType]
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set clone_iterm [$clone findITerm [$mterm getName]]
      if {$iterm eq $output} {
        $clone_iterm connect $net
      } elseif {[$iterm getNet] ne "NULL"} {
        $clone_iterm connect [$iterm getNet]
      }
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr gate_copies
  }
  incr split_gates
  puts [format "Clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "Clock gates: $split_gates split, $gate_copies copies added"
if {$gate_copies > 0} {
  legalize
  global_connect
}
