# =============================================================================
# handoff_check.tcl     Hand-off views read back in OpenROAD and OpenSTA
# =============================================================================
set step $::env(HANDOFF_STEP)
source flow/scripts/kit.tcl

set failures 0

proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc note {name detail} {
  puts "NOTE $name: $detail"
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

# A count with the first few names
proc sample {items} {
  set items [lsort $items]
  set count [llength $items]
  if {$count == 0} {
    return 0
  }
  if {$count > 8} {
    return "$count ([join [lrange $items 0 7] { }] and [expr {$count - 8}] more)"
  }
  return "$count ([join $items { }])"
}

# Port list of the final database: die, signal ports and hardened blocks
proc read_ports {path} {
  if {![file exists $path]} {
    error "missing port list $path"
  }
  set ports [dict create]
  set supplies {}
  set blocks {}
  set die {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      die    { set die [lrange $fields 1 2] }
      port   { dict set ports [lindex $fields 1] [lindex $fields 2] }
      supply { lappend supplies [lindex $fields 1] }
      block  { lappend blocks [lrange $fields 1 end] }
    }
  }
  close $handle
  if {[llength $die] != 2 || [dict size $ports] == 0} {
    error "$path holds no die or no ports"
  }
  return [list $die $ports $supplies $blocks]
}

# A wrapper with the block's own port names, one instance of the block
proc write_wrapper {path cell ports} {
  set buses [dict create]
  dict for {name direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name scalar $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    if {[lindex $bits 0] eq "scalar"} {
      set direction [lindex $bits 1]
      set range ""
    } else {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
      set direction [lindex $bits 0 1]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      if {$high - $low + 1 != [llength $indices]} {
        error "bus $base has gaps: [join $indices { }]"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $path w]
  puts $handle "module ${cell}_readback ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $cell u_block (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
}

# -----------------------------------------------------------------------------
# Port list from the final database (OpenROAD)
# -----------------------------------------------------------------------------
if {$step eq "ports"} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set handle [open $::env(HANDOFF_PORTS) w]
  set die [$block getDieArea]
  puts $handle [join [list die [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}]] \t]
  set directions {INPUT input OUTPUT output INOUT inout}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      puts $handle [join [list supply [$bterm getName] [$bterm getSigType]] \t]
      continue
    }
    puts $handle [join [list port [$bterm getName] [dict get $directions [$bterm getIoType]]] \t]
    incr count
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle [join [list block [$inst getName] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $scale] \t]
    }
  }
  close $handle
  puts "ports: $count signal ports of [$block getName]"
  exit 0
}

lassign [read_ports $::env(HANDOFF_PORTS)] die ports supplies blocks
set cell $::env(HANDOFF_CELL)

# -----------------------------------------------------------------------------
# Abstract LEF (OpenROAD)
# -----------------------------------------------------------------------------
proc check_lef {path cell die ports} {
  read_lef $::tech_lef
  read_lef $path
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    verdict 0 lef "$path defines no macro $cell"
    return
  }
  verdict [expr {[$master getType] eq "BLOCK"}] lef_class "CLASS [$master getType]"

  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $scale}]
  set height [expr {double([$master getHeight]) / $scale}]
  lassign $die die_width die_height
  verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] lef_size \
    "SIZE $width BY $height, die $die_width x $die_height um"

  set directions {INPUT input OUTPUT output INOUT inout}
  set found [dict create]
  set supplies {}
  set bare {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      lappend bare [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
      continue
    }
    dict set found [$mterm getName] [dict get $directions [$mterm getIoType]]
  }
  compare_pins lef_pins $found $ports
  verdict [expr {[llength $bare] == 0}] lef_shapes "pins without a shape: [sample $bare]"
  set kinds [lsort -unique [lmap supply $supplies {lindex $supply 1}]]
  verdict [expr {$kinds eq {GROUND POWER}}] lef_supplies "[join $supplies {, }]"
  verdict [expr {[llength [$master getObstructions]] > 0}] lef_obstructions \
    "[llength [$master getObstructions]] obstruction shapes"
}

proc compare_pins {name found ports} {
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $ports {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend turned "$port [dict get $found $port]"
    }
  }
  foreach pin [dict keys $found] {
    if {![dict exists $ports $pin]} {
      lappend extra $pin
    }
  }
  set ok [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}]
  set detail "[dict size $found] pins for [dict size $ports] ports"
  if {!$ok} {
    append detail "; missing [sample $missing];\
      not a port [sample $extra]; wrong direction [sample $turned]"
  }
  verdict $ok $name $detail
}

# -----------------------------------------------------------------------------
# Liberty timing model (OpenROAD and OpenSTA)
# -----------------------------------------------------------------------------
proc check_liberty {path cell ports supplies corner} {
  # Operating point of the corner, from the kit's library name
  set handle [open $path]
  set text [read $handle]
  close $handle
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $::cell_corner($corner) -> volts decimals minus degrees
  set volts "$volts.$decimals"
  set degrees [expr {$minus eq "m" ? -$degrees : $degrees}]
  if {![regexp {nom_voltage\s*:\s*([-0-9.eE]+)} $text -> nominal_volts] ||
      ![regexp {nom_temperature\s*:\s*([-0-9.eE]+)} $text -> nominal_degrees]} {
    verdict 0 lib_corner "$path gives no nom_voltage or nom_temperature"
  } else {
    verdict [expr {abs($nominal_volts - $volts) < 1e-6 && abs($nominal_degrees - $degrees) < 1e-6}] lib_corner \
      "$nominal_volts V, $nominal_degrees C for the $corner corner ($volts V, $degrees C)"
  }

  read_liberty $path
  set cells [get_lib_cells -quiet */$cell]
  if {[llength $cells] != 1} {
    verdict 0 lib_cell "$path holds [llength $cells] cells named $cell"
    return {}
  }
  set library_cell [lindex $cells 0]

  # write_timing_model gives the supplies as plain inputs
  set found [dict create]
  set clocks {}
  set supply_pins {}
  set directions {input input output output bidirect inout}
  foreach pin [get_lib_pins -of_objects $library_cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    if {[get_name $pin] in $supplies} {
      lappend supply_pins [get_name $pin]
      continue
    }
    set direction [get_property $pin direction]
    dict set found [get_name $pin] [expr {[dict exists $directions $direction] ? [dict get $directions $direction] : $direction}]
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  compare_pins lib_pins $found $ports
  if {[llength $supply_pins] > 0} {
    note lib_supplies "supply pins given as signal pins: [join $supply_pins { }]"
  }
  verdict [expr {[llength $clocks] > 0}] lib_clocks "clock pins: [join $clocks { }]"

  # Arcs by role, and the pins that no arc reaches
  set roles [dict create]
  set reached [dict create]
  foreach edge [lindex [get_timing_edges -of_objects $library_cell] 0] {
    dict incr roles [$edge role]
    foreach end [list [$edge from] [$edge to]] {
      if {$end ne "NULL"} {
        dict set reached [get_name $end] 1
      }
    }
  }
  set counts [lmap {role count} $roles {format "%s %d" $role $count}]
  verdict [expr {[dict size $roles] > 0}] lib_arcs [join $counts {, }]
  set outputs_bare {}
  set inputs_bare {}
  dict for {pin direction} $found {
    if {[dict exists $reached $pin]} {
      continue
    }
    if {$direction eq "output"} {
      lappend outputs_bare $pin
    } else {
      lappend inputs_bare $pin
    }
  }
  verdict [expr {[llength $outputs_bare] == 0}] lib_output_arcs \
    "outputs without an arc: [sample $outputs_bare]"
  if {[llength $inputs_bare] > 0} {
    note lib_input_arcs "inputs without an arc: [sample $inputs_bare]"
  }
  return $clocks
}

# A path through the model in a wrapper of the block's own ports, under
# plain constraints: every clock pin at the core period, zero port delays
proc time_wrapper {cell ports clocks wrapper period} {
  write_wrapper $wrapper $cell $ports
  read_verilog $wrapper
  link_design ${cell}_readback
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend data_inputs $port
    }
  }
  set first [lindex $clocks 0]
  set_input_delay -clock $first 0.0 $data_inputs
  set_output_delay -clock $first 0.0 [all_outputs]
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ok [expr {abs($setup) < 1e6 && abs($hold) < 1e6}]
  verdict $ok wrapper_timing [format "worst setup %.3f ns, hold %.3f ns at %.2f ns on %s" \
    $setup $hold $period [join $clocks { }]]
}

if {$step eq "model"} {
  # OpenROAD links the wrapper only with the abstract read
  if {$::env(HANDOFF_TOOL) eq "openroad"} {
    check_lef $::env(HANDOFF_LEF) $cell $die $ports
  }
  set clocks [check_liberty $::env(HANDOFF_LIB) $cell $ports $supplies $::env(HANDOFF_CORNER)]
  if {[llength $clocks] > 0} {
    time_wrapper $cell $ports $clocks $::env(HANDOFF_WRAPPER) $::env(HANDOFF_PERIOD)
  }
  finish
}

# -----------------------------------------------------------------------------
# Netlists, parasitics and SDC (OpenSTA)
# -----------------------------------------------------------------------------
# Kit and SRAM Liberty of one corner, then the netlist, linked. The top is
# linked with the lane's timing model of the same corner.
proc link_netlist {cell corner netlist block_libs} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+(?=\s)} $text]]
  set ::sram_kit_libs $macros
  read_liberty [cell_lib $corner]
  foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
  }
  foreach path $block_libs {
    read_liberty $path
  }
  read_verilog $netlist
  link_design $cell
}

# Instance name to master, as write_verilog lays the instances out
proc netlist_instances {path} {
  set handle [open $path]
  set instances [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name] &&
        $master ni {module input output inout wire assign}} {
      dict set instances $name $master
    }
  }
  close $handle
  return $instances
}

# The flow's final netlist leaves out fillers and antenna diodes; sign-off's
# netlist from the layout keeps the diodes, whose pins its parasitics name
if {$step eq "netlist"} {
  set final  [netlist_instances $::env(HANDOFF_NETLIST)]
  set layout [netlist_instances $::env(HANDOFF_LAYOUT_NETLIST)]
  set only_final {}
  set changed {}
  set only_layout [dict create]
  dict for {name master} $final {
    if {![dict exists $layout $name]} {
      lappend only_final $name
    } elseif {[dict get $layout $name] ne $master} {
      lappend changed "$name $master/[dict get $layout $name]"
    }
  }
  dict for {name master} $layout {
    if {![dict exists $final $name]} {
      dict lappend only_layout $master $name
    }
  }
  set extra_masters [lsearch -all -inline -not -exact [dict keys $only_layout] $antenna_cell]
  set diodes [expr {[dict exists $only_layout $antenna_cell] ? [llength [dict get $only_layout $antenna_cell]] : 0}]
  verdict [expr {[dict size $final] > 0 && [llength $only_final] + [llength $changed] + [llength $extra_masters] == 0}] \
    netlist_instances "[dict size $final] instances, [dict size $layout] in sign-off's netlist;\
    $diodes $antenna_cell only there; only in the final netlist [sample $only_final];\
    other masters [sample $changed]; other cells only in sign-off's [sample $extra_masters]"

  link_netlist $cell $::env(HANDOFF_CORNER) $::env(HANDOFF_NETLIST) $::env(HANDOFF_BLOCK_LIBS)
  set found [dict create]
  set directions {input input output output bidirect inout}
  foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    dict set found [get_full_name $port] \
      [expr {[dict exists $directions $direction] ? [dict get $directions $direction] : $direction}]
  }
  compare_pins netlist_ports $found $ports
  finish
}

if {$step eq "parasitics"} {
  set corner $::env(HANDOFF_CORNER)
  set mode   $::env(HANDOFF_MODE)
  link_netlist $cell $corner $::env(HANDOFF_NETLIST) $::env(HANDOFF_BLOCK_LIBS)

  # Warnings from reading the SPEF name objects the netlist lacks
  set spef $::env(HANDOFF_SPEF)
  sta::redirect_string_begin
  read_spef $spef
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
  }
  set warnings [regexp -all -line {^Warning} $messages]
  verdict [expr {$warnings == 0}] spef_read "[file tail $spef]: $warnings warnings"

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [string trim [sta::redirect_string_end]]
  puts $annotation
  if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict 0 spef_annotation "report_parasitic_annotation gave no count"
  } else {
    # Drivers of nets without a load (unused SRAM outputs, and input ports
    # that the design does not read) have nothing to extract and are
    # counted apart. A driver is an instance pin or an input port, so the
    # top's unread reg_wdata[30] and reg_wdata[31] count as unloaded.
    set listed ""
    regexp {unannotated drivers\.\n(.*?)\nFound} $annotation -> listed
    set loaded {}
    set unloaded {}
    foreach name [split [string trim $listed] \n] {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
      set loads 0
      if {[llength $pin] == 0} {
        # An input port: its net in the netlist carries the port's name
        set pin [get_ports -quiet $name -filter "direction == input"]
        if {[llength $pin]} {
          set net [get_nets -quiet $name]
        }
      }
      if {[llength $net]} {
        foreach other [get_pins -quiet -of_objects $net] {
          incr loads [expr {[get_property $other direction] eq "input"}]
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $pin] && $loads == 0} {
        lappend unloaded $name
      } else {
        lappend loaded $name
      }
    }
    verdict [expr {[llength $loaded] + $partial == 0 && [llength $loaded] + [llength $unloaded] == $unannotated}] \
      spef_annotation "loaded nets without parasitics [sample $loaded], partly without $partial"
    if {[llength $unloaded] > 0} {
      note spef_unloaded "drivers without a load, not annotated: [sample $unloaded]"
    }
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  sta::redirect_string_begin
  read_sdc $::env(HANDOFF_SDC)
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
  }
  set warnings [regexp -all -line {^Warning} $messages]
  verdict [expr {$warnings == 0}] sdc_read "[file tail $::env(HANDOFF_SDC)] in $mode: $warnings warnings"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict [expr {abs($setup) < 1e6 && abs($hold) < 1e6}] sdc_paths \
    [format "worst setup %.3f ns, hold %.3f ns (%s, %s)" $setup $hold $mode $corner]
  finish
}

error "unknown HANDOFF_STEP '$step'"
