# ============================================================================
# reroute.tcl
# Detailed routing of changed nets on a routed database
# ============================================================================
# Sourced by the clock ECO and ECO stages, which set block and dbu.

# Nets that extraction found starting at no pin (extract.tcl)
proc read_open_nets {path} {
  if {![file exists $path]} {
    error "extraction wrote no list of open nets ($path)"
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

# A net's pins, as instance/pin and port names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Detailed routing of the nets without wires. The router can leave a net
# open (DRT-0206, "pin not visited") and names such nets only on standard
# output, which this stage's log receives (the logger's own copy does not),
# so the log is read from where it stood. Each open net loses its wires, as
# do the nets of the cells within 3 um of its pins, and diodes of this
# round within 5 um of those pins are taken out again (a diode there can
# leave a pin without access); the router then runs again, at most three
# times.
#
# Violations that the router leaves after its iterations are treated the
# same way: their nets and the nets of the cells within 3 um of each
# violation lose their wires and the router runs again, at most three
# times, so that the new route starts from other choices; a short can
# stand through every stubborn-tile iteration.
proc route_eco {label diodes} {
  global stage_dir block dbu
  set log [file join $stage_dir [file tail $stage_dir].log]
  if {![file exists $log]} {
    error "$label: stage log $log not found"
  }
  set end_iter [expr {[info exists ::route_eco_end_iter] ? $::route_eco_end_iter : 64}]
  set drc_passes 0
  for {set attempt 0} {1} {incr attempt} {
    set offset [file size $log]
    file delete $stage_dir/drc.rpt
    if {![catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $end_iter -verbose 1} message]} {
      set violations [drc_violations $stage_dir/drc.rpt]
      if {[llength $violations] == 0 || $drc_passes == 3} {
        if {[llength $violations] > 0} {
          puts "$label: [llength $violations] routing violations left after three more passes ($stage_dir/drc.rpt)"
        }
        return
      }
      incr drc_passes
      set cleared [clear_at_violations $violations]
      puts "$label: [llength $violations] routing violations left; wires taken off $cleared nets at them, routing again (pass $drc_passes)"
      incr attempt -1
      continue
    }
    if {$attempt == 3} {
      error "$label: detailed routing failed $attempt times, last: $message"
    }
    flush stdout
    after 1000
    set handle [open $log]
    seek $handle $offset
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline -line -- {checkConnectivity break, net (\S+)} $text] {
      lappend names $name
    }
    foreach {match name} [regexp -all -inline -line -- {^Error: (\S+) [0-9]+ pins? not visited} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "$label: $message, and no open net named in $log after byte $offset"
    }
    set reach [expr {3 * $dbu}]
    set diode_reach [expr {5 * $dbu}]
    set boxes {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$label: open net $name is not in the database"
      }
      foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
    set cleared 0
    set removed 0
    set kept {}
    foreach diode $diodes {
      set box [$diode getBBox]
      set near 0
      foreach pin_box $boxes {
        if {[$box xMax] + $diode_reach >= [$pin_box xMin] && [$box xMin] - $diode_reach <= [$pin_box xMax] &&
            [$box yMax] + $diode_reach >= [$pin_box yMin] && [$box yMin] - $diode_reach <= [$pin_box yMax]} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend kept $diode
        continue
      }
      foreach iterm [$diode getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $diode
      incr removed
    }
    set diodes $kept
    incr cleared [clear_beside $names]
    puts "$label: $message on [join $names {, }]; $removed diodes beside them taken out, wires taken off $cleared nets, routing again"
  }
}

# Violations of a router report: a list of {nets xMin yMin xMax yMax} in
# database units. A violation line that this reads no box from stops the
# stage.
proc drc_violations {path} {
  global dbu
  if {![file exists $path]} {
    error "drc_violations: $path not found"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      foreach token [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $token]} {
          lappend nets [string range $token 4 end]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend found [list $nets [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    } elseif {[regexp {bbox} $line]} {
      error "drc_violations: unread line in $path: $line"
    }
  }
  return $found
}

# Wires off the nets of each violation and off every net of the cells
# within 3 um of it; returns how many nets lost them
proc clear_at_violations {violations} {
  global block dbu
  set reach [expr {3 * $dbu}]
  set cleared 0
  foreach violation $violations {
    lassign $violation nets x0 y0 x1 y1
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] + $reach < $x0 || [$box xMin] - $reach > $x1 ||
          [$box yMax] + $reach < $y0 || [$box yMin] - $reach > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  return $cleared
}

# Wires off the named nets and off every net of the cells within 3 um of
# their pins, whose pin access may change; returns how many nets lost them
proc clear_beside {names} {
  global block dbu
  set reach [expr {3 * $dbu}]
  set boxes {}
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clear_beside: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach pin_box $boxes {
      if {[$box xMax] + $reach >= [$pin_box xMin] && [$box xMin] - $reach <= [$pin_box xMax] &&
          [$box yMax] + $reach >= [$pin_box yMin] && [$box yMin] - $reach <= [$pin_box yMax]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# The free row position nearest to (x, y), in database units, for a cell
# of the given master: on a row, on its site grid, clear of every placed
# cell and outside every fence region. Fillers are out at this point.
proc free_spot {master x y} {
  global block dbu
  set width [$master getWidth]
  set window [expr {40 * $dbu}]
  set x_low [expr {$x - $window}]
  set x_high [expr {$x + $window}]
  set y_low [expr {$y - $window}]
  set y_high [expr {$y + $window}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y_low || [$row_box yMin] >= $y_high ||
        [$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_top [$row_box yMax]
    set sites [expr {$width / $site_width + ($width % $site_width > 0)}]
    set first [expr {max(0, ($x_low - $row_x) / $site_width)}]
    set last [expr {min([$row getSiteCount] - $sites, ($x_high - $row_x) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set left [expr {$row_x + $site * $site_width}]
      set right [expr {$left + $sites * $site_width}]
      set cost [expr {abs($left + $width / 2 - $x) + abs(($row_y + $row_top) / 2 - $y)}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box bx_low by_low bx_high by_high
        if {$bx_low < $right && $bx_high > $left && $by_low < $row_top && $by_high > $row_y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $left $row_y [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Signal nets with two or more pins and no wire at all, which a reroute
# can leave: extraction names only wires that start at no pin (RCX-0114).
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}
