# ============================================================================
# load.tcl
# OpenROAD session set-up shared by every stage
# ============================================================================
set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
source $flow_dir/scripts/kit.tcl
source $flow_dir/$level/config.tcl

set_thread_count $::env(THREADS)
file mkdir $stage_dir

# Liberty for the given corners; one corner loads without scenes
proc read_libraries {corners} {
  global macros
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [cell_lib $corner]
      foreach macro $macros {
        read_liberty -corner $corner [macro_lib $macro $corner]
      }
      foreach path [block_libs $corner] {
        read_liberty -corner $corner $path
      }
    }
  } else {
    read_liberty [cell_lib $corners]
    foreach macro $macros {
      read_liberty [macro_lib $macro $corners]
    }
    foreach path [block_libs $corners] {
      read_liberty $path
    }
  }
}

# Hardened blocks' views (blocks and block_dir in a level's config.tcl)
proc block_libs {corner} {
  if {![info exists ::blocks]} {
    return {}
  }
  return [lmap block $::blocks {file join $::block_dir ${block}_$corner.lib}]
}

proc read_lefs {} {
  global tech_lef cell_lef macros
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  if {[info exists ::blocks]} {
    foreach block $::blocks {
      read_lef [file join $::block_dir $block.lef]
    }
  }
}

proc load_stage {stage} {
  global build_dir top
  read_db $build_dir/$stage/$top.odb
}

# Constraints, barred cells and the kit's wire RC. The SDC takes its mode
# from SIGNOFF_MODE, as in sign-off.
proc read_constraints {{mode func}} {
  global sdc_file platform_dir
  set ::SIGNOFF_MODE $mode
  # A level with an SDC file for each mode lists them in sdc_modes
  if {[info exists ::sdc_modes] && [dict exists $::sdc_modes $mode]} {
    read_sdc [dict get $::sdc_modes $mode]
  } else {
    read_sdc $sdc_file
  }
  foreach pattern [dont_use_cells] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
  # A level may bar weak cells from repair (repair_dont_use): sg13g2_buf_1
  # slews the lane's filter weight bits by 1.1 ns. Port buffers name their
  # cell and are not barred.
  if {[info exists ::repair_dont_use]} {
    foreach name $::repair_dont_use {
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells] == 0} {
        error "repair_dont_use: $name is not a library cell"
      }
      set_dont_use $cells
    }
  }
  # The platform's RC script sets every via to a tenth of the technology
  # LEF's resistance, which makes routed paths read up to 1.2 ns faster than
  # sign-off's extraction. The LEF's cut resistances are put back.
  set tech [ord::get_db_tech]
  set cut_ohms {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      dict set cut_ohms [$layer getName] [$layer getResistance]
    }
  }
  source $platform_dir/setRC.tcl
  dict for {name ohms} $cut_ohms {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    [$tech findLayer $name] setResistance $ohms
  }
}

# Fences have served placement once it is done: later cells are buffers
# for nets already placed, and the legalizer, the tree builder and antenna
# repair would otherwise push them out of the bank channels
proc drop_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  # A level's fences may also be hard blockages, with the registers they
  # keep room for fixed in place (the top's spur): both are released
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] &&
        ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc save_stage {} {
  global stage_dir top
  write_db $stage_dir/$top.odb.tmp
  file rename -force $stage_dir/$top.odb.tmp $stage_dir/$top.odb
}

# Level scripts plug in here
proc source_level {name {required 1}} {
  global flow_dir level
  set path $flow_dir/$level/$name.tcl
  if {[file exists $path]} {
    puts "Level script: $path"
    uplevel #0 [list source $path]
  } elseif {$required} {
    error "level script $path is missing"
  }
}

if {![info exists ::fence_capture]} {
  set ::fence_capture 0.0
}

# Legal placement. Cells that repair or the tree left inside a fence join
# its group first, since the legalizer would otherwise push them out.
proc legalize {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    # Cells in a fenced channel's macro halos have no row there either
    set margin [expr {round($::fence_capture * [$block getDbUnitsPerMicron])}]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [expr {[$box yMin] - $margin}] \
        [$box xMax] [expr {[$box yMax] + $margin}]]
    }
  }
  set joined 0
  if {[llength $boxes] > 0} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box $boxes {
        lassign $box group x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "Fences: $joined cells joined"
  }
  if {[info exists ::legal_displacement]} {
    detailed_placement -max_displacement $::legal_displacement
  } else {
    detailed_placement
  }
}

# Order by location: bands of rows, alternating in x. Items are
# {object x y} in microns.
proc serpentine {items band north_first} {
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$north_first} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Extracted parasitics as sign-off reads them: its SPEF for the slow corner
# scales every capacitance by 1.12 and for the fast corner by 0.88 (the
# C_UNIT of its parasitics files), resistance by 1. Read unscaled, the
# lane's long paths show up to 0.37 ns more setup slack than at sign-off.
# Each corner gets a copy of the file with sign-off's unit; with one corner
# loaded, the copy is read without -corner.
set ::spef_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spef {path corners} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "read_corner_spef: $path has no '*C_UNIT 1 PF' line to scale"
  }
  foreach corner $corners {
    set scaled [file rootname $path]_$corner.scaled.spef
    set handle [open $scaled w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text \
      "*C_UNIT [dict get $::spef_cap_scale $corner] PF"]
    close $handle
    if {[llength $corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}
