# ============================================================================
# fences.tcl
# Rows after cut_rows: pieces left inside a block's halo are cut again
# ============================================================================
# The top has no placement fence. This level script runs right after
# cut_rows, and trims the rows that it leaves inside a block. Where a patch
# SRAM stands against a lane row, cut_rows cuts the rows beside the SRAM but
# not the lane above it, and their VDD rail at the lane's edge shorts to the
# lane's Metal1 obstruction. Every row piece is cut here against every
# block's box grown by the macro halo, as cut_rows does. The script stops
# if a row still overlaps a block.

# Inside a procedure, so that its names (site, site_width, block lists)
# leave the level's own variables as they are
proc trim_rows {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round($::macro_halo * $dbu)}]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set trimmed 0
  set created 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set cuts {}
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky0 < $y1 && $ky1 > $y0 && $kx0 < $x1 && $kx1 > $x0} {
        lappend cuts [list $kx0 $kx1]
      }
    }
    if {[llength $cuts] == 0} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set orient     [$row getOrient]
    set name       [$row getName]
    # Free spans of whole sites between the cuts
    set spans [list [list $x0 $x1]]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      set next {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$cx1 <= $sx0 || $cx0 >= $sx1} {
          lappend next $span
          continue
        }
        if {$cx0 > $sx0} {
          lappend next [list $sx0 $cx0]
        }
        if {$cx1 < $sx1} {
          lappend next [list $cx1 $sx1]
        }
      }
      set spans $next
    }
    odb::dbRow_destroy $row
    incr trimmed
    set piece 0
    foreach span $spans {
      lassign $span sx0 sx1
      # Sites keep the original row's grid
      set first [expr {$x0 + (($sx0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($sx1 - $first) / $site_width}]
      if {$sites < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_t$piece $site $first $y0 $orient HORIZONTAL $sites $site_width
      incr piece
      incr created
    }
  }
  puts "Rows: $trimmed rows inside a block's halo trimmed into $created pieces"

  set block_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_insts $inst
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $block_insts {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin] &&
          [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin]} {
        error "fences: row [$row getName] overlaps [$inst getName]"
      }
    }
  }
}
trim_rows
