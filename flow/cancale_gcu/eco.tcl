# ============================================================================
# cancale_gcu/eco.tcl
# Settings of the top's ECO stage alone
# ============================================================================
# The ECO stage (flow/scripts/eco.tcl) sources this file after the level's
# config.tcl. Settings here reach no earlier stage, so a change reruns the
# ECO stage and what follows it, not the whole layout.

# Setup repair inserts buffers in the first round only. The second round of
# the make signoff run of commit 87ffe6a put 24 sg13g2_buf_2 in series within
# 40 um on a row setup jump path (rebuffer24498 to rebuffer24521); its
# repair estimate read +0.192 ns and its extraction -0.281 ns. Only the first
# round takes buffer chains out: a cell destroyed after the session's first
# detailed route has stopped the next route.
set eco_buffering_rounds 1

# Wire capacitance of the placement estimate, which times the nets that
# repair changes, scaled to what sign-off's extraction gives. On the ECO
# database of that run, one signal net in twenty (2,938 nets) read 1.19
# times the estimate's wire capacitance in the slow corner's parasitics
# (1.18 under 20 um of half-perimeter, 1.25 over 400 um), that is 1.06 times
# unscaled and 0.94 times in the fast corner's. Unscaled, repair read the
# row setup seed path (seed_data[255]) at +0.227 ns and the reroute
# -0.112 ns.
set eco_estimate_cap_scale {slow 1.19 fast 0.94}

# The tile request output registers are resized from sg13g2_sdfrbpq_1 to
# sg13g2_sdfrbpq_2 in the first round (the ECO otherwise bars flip-flops
# from resizing). Each drives its port's buffer chain; in the ECO trial of
# commit f0900f8 tile_req_valid ended at +0.000 ns, 0.558 ns of it the
# register's clock to output into 44 fF. On that trial's database, with
# its extraction, the larger register gave tile_req_valid +0.080 ns,
# tile_req_id[0] +0.148 ns and tile_req_tile[7] +0.146 ns (was +0.058 and
# +0.083 ns). The larger cell is one site wider.
#
# A repair buffer on such a register's output keeps its place. It carries
# the register's far loads (the next scan input and an inverter of the
# arbiter up to 590 um south), and the first round's chain removal takes out
# buffers named rebuffer*: in the make signoff run of commit fd5b117 it took
# rebuffer20864 and rebuffer20865 out, their loads came onto the register
# outputs (158 fF), and tile_req_tile[1] went from -0.003 ns to -0.195 ns
# and tile_req_tile[13] from +0.098 ns to -0.166 ns. Renamed, they are no
# longer taken for chain members.
proc eco_level_edits {round} {
  if {$round != 1} {
    return
  }
  set found 0
  set resized 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_miss_arbiter.tile_req_*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr found
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      replace_cell [$inst getName] sg13g2_sdfrbpq_2
      incr resized
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "eco_level_edits: tile request output register [$inst getName] drives no net"
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "rebuffer*" [$load getName]]} {
        set name "tile_request_[$load getName]"
        if {![$load rename $name]} {
          error "eco_level_edits: [$load getName] could not be renamed to $name"
        }
        incr kept
      }
    }
  }
  if {$found == 0} {
    error "eco_level_edits: no tile request output register (u_miss_arbiter.tile_req_*) found"
  }
  puts "ECO: $resized of $found tile request output registers resized to sg13g2_sdfrbpq_2"
  puts "ECO: $kept repair buffers on their outputs kept out of the chain removal"
}
