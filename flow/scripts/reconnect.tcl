# ============================================================================
# reconnect.tcl
# Nets whose extraction misses one of their pins, routed again
# ============================================================================
# The ECO stage reroutes a net whose wires start at no pin (extract.tcl) or
# that has no wire at all. A net whose wires start at its driver and pass
# by one of its loads with no via down to it is neither kind: the router
# reports no violation on it, and sign-off's parasitics and LVS checks
# fail on it.
#
# This stage reads the ECO stage's database and its last extraction, and
# lists each signal net whose SPEF connection section names fewer pins than
# the net has in the database. Such a net loses its wires, with the nets of
# the cells within 3 um of its pins, and is routed again (reroute.tcl), at
# most three times, each time extracted afresh in a session of its own. A
# database with no such net is saved unchanged, with the ECO stage's files.
source [file join $::env(FLOW_DIR) scripts load.tcl]
source $flow_dir/scripts/timing.tcl
source $flow_dir/scripts/area.tcl
source $flow_dir/scripts/reroute.tcl

# Nets of a SPEF whose connection section names fewer pins than the net has
# in the database; a net of the database that the SPEF does not hold is not
# listed here (unrouted_nets finds those with no wire)
proc nets_short_of_pins {spef} {
  set block [ord::get_db_block]
  if {![file exists $spef]} {
    error "reconnect: no extraction $spef"
  }
  set handle [open $spef]
  set names [dict create]
  set counts [dict create]
  set section header
  set net ""
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\*NAME_MAP*" { set section map }
      "\*PORTS*" { set section ports }
      "\*D_NET *" {
        set section net
        regexp {^\S+\s+(\S+)} $line -> net
        dict set counts $net 0
      }
      "\*CONN*" {
        if {$section eq "net"} {
          set section conn
        }
      }
      "\*I *" - "\*P *" {
        if {$section eq "conn"} {
          dict incr counts $net
        }
      }
      "\*CAP*" - "\*RES*" - "\*END*" {
        if {$section eq "conn"} {
          set section net
        }
      }
      "\**" {
        # Split by hand: a list command would read the name's escapes
        if {$section eq "map" && [regexp {^(\S+)\s+(\S+)} $line -> key name]} {
          dict set names $key $name
        }
      }
    }
  }
  close $handle
  if {[dict size $counts] == 0} {
    error "reconnect: no net read from $spef"
  }
  set short {}
  dict for {key count} $counts {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    # SPEF escapes every character that a name may not hold bare; the
    # database keeps the escapes before brackets only
    set name [regsub -all {\\([^][])} $name {\1}]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
      error "reconnect: SPEF net $name is not in the database"
    }
    set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
    if {$count < $pins} {
      lappend short $name
    }
  }
  puts "reconnect: [dict size $counts] nets read from $spef, [llength $short] short of their pins"
  return $short
}

load_stage eco
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set eco_dir $build_dir/eco
# The ECO stage's last open net list: its own extraction's, or the routed
# database's when it had nothing to repair
set eco_open $eco_dir/open_nets.txt
if {![file exists $eco_open]} {
  set eco_open $eco_dir/routed_open.txt
}
set short [lsort -unique [concat [nets_short_of_pins $eco_dir/$top.spef] \
  [read_open_nets $eco_open] [unrouted_nets]]]
set handle [open $stage_dir/reconnected.txt w]
if {[llength $short] == 0} {
  puts $handle "no net short of its pins"
  close $handle
  # Copies dated now, so that make finds the stage newer than its inputs
  foreach suffix {odb def v spef} {
    file copy -force $eco_dir/$top.$suffix $stage_dir/$top.$suffix
    file mtime $stage_dir/$top.$suffix [clock seconds]
  }
  puts "reconnect: the ECO stage's database is kept as it is"
  exit
}

for {set round 1} {1} {incr round} {
  if {[llength $short] == 0} {
    break
  }
  if {$round > 3} {
    close $handle
    error "reconnect: nets still short of their pins after three reroutes: [join $short {, }]"
  }
  puts $handle "round $round: [join $short { }]"
  set cleared [clear_beside $short]
  puts "reconnect: round $round: [join $short {, }]; wires taken off $cleared nets, routing again"
  route_eco "reconnect round $round" {}
  write_db $stage_dir/$top.odb.tmp
  write_def $stage_dir/$top.def
  exec env EXTRACT_DB=$stage_dir/$top.odb.tmp EXTRACT_SPEF=$stage_dir/$top.spef \
    EXTRACT_OPEN=$stage_dir/open_nets.txt \
    [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
    $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
  set short [lsort -unique [concat [nets_short_of_pins $stage_dir/$top.spef] \
    [read_open_nets $stage_dir/open_nets.txt] [unrouted_nets]]]
}
puts $handle "after round [expr {$round - 1}]: every net reaches its pins"
close $handle

# The same final checks as the ECO stage's
set antenna_left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_left > 0} {
  error "reconnect: $antenna_left nets over the antenna rule after rerouting ($stage_dir/antenna.rpt)"
}
check_placement -verbose -report_file_name $stage_dir/placement.rpt
read_corner_spef $stage_dir/$top.spef {slow fast}
report_timing_summary timing
report_endpoint_slacks timing
report_area $stage_dir/area.txt
file rename -force $stage_dir/$top.odb.tmp $stage_dir/$top.odb
file copy -force $eco_dir/$top.v $stage_dir/$top.v
