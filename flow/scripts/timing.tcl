# ============================================================================
# timing.tcl
# Slack summary and worst paths by unit
# ============================================================================
# A cell's unit is the first level of its hierarchical name; the lane's own
# edge registers and glue have none.

proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

proc report_timing_summary {name {paths 30}} {
  global stage_dir
  set handle [open $stage_dir/$name.txt w]
  foreach kind {max min} {
    set wns [sta::worst_slack_cmd $kind]
    set tns [sta::total_negative_slack_cmd $kind]
    set line [format "%-6s WNS %8.3f ns  TNS %10.3f ns" [expr {$kind eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    puts $line
    puts $handle $line
  }
  puts $handle ""
  puts $handle [format "%-9s %-14s %-14s %s" slack "start unit" "end unit" "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -sort_by_slack] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $handle [format "%9.3f %-14s %-14s %s -> %s" [get_property $path slack] \
      [unit_of_point $start] [unit_of_point $end] [get_full_name $start] [get_full_name $end]]
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $stage_dir/${name}_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $stage_dir/${name}_paths.txt
}

proc unit_of_point {point} {
  if {[get_property $point is_port]} {
    return "(port)"
  }
  return [unit_of $point]
}

# Setup slack of the worst endpoints, one path each, for the correlation of
# estimates against extraction (scripts/correlation.py)
proc report_endpoint_slacks {name {count 1000}} {
  global stage_dir
  set handle [open $stage_dir/${name}_endpoints.txt w]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
}

# Slow-corner clock arrival at every flip-flop and macro clock pin of the
# level's clock, for the correlation of the tree stage against the routed
# clock (scripts/clock_correlation.py)
proc write_clock_arrivals {path} {
  set handle [open $path w]
  foreach pin [all_registers -clock [get_clocks $::clock_port] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} {
      puts $handle [format "%s %.4f" [get_full_name $pin] $arrival]
    }
  }
  close $handle
}

# Chains of repair buffers. repair_timing can string buffers one after
# another on a path and then fail on it. Buffers named rebuffer* that drive
# exactly one other such buffer, or are driven by one, are taken out.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match "rebuffer*" [[lindex $loads 0] getName]] &&
        [string match "sg13g2_buf_*" [[[lindex $loads 0] getMaster] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  set names [dict keys $chained]
  if {[llength $names] == 0} {
    puts "Buffer chains: none"
    return 0
  }
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    error "remove_buffer_chains: [llength $names] chained buffers, [llength $cells] found by the timer"
  }
  remove_buffers {*}$names
  puts "Buffer chains: [llength $names] buffers taken out"
  return [llength $names]
}
