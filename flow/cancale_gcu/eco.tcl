# ============================================================================
# cancale_gcu/eco.tcl
# Settings of the top's ECO stage alone
# ============================================================================
# The ECO stage (flow/scripts/eco.tcl) sources this file after the level's
# config.tcl. Settings here reach no earlier stage, so a change reruns the
# ECO stage and what follows it, not the whole layout.

# Setup repair inserts buffers in the first round only. A later round can
# string long buffer chains on a row setup jump path that its estimate
# passes and extraction fails. Only the first round takes buffer chains
# out, because a cell destroyed after the session's first detailed route
# stops the next route.
set eco_buffering_rounds 1

# Wire capacitance of the placement estimate, which times the nets that
# repair changes, scaled to what sign-off's extraction gives at each corner
# (the mean over one signal net in twenty). Unscaled, repair passes the row
# setup seed path (seed_data[255]) that the reroute fails.
set eco_estimate_cap_scale {slow 1.19 fast 0.94}

# The tile request output registers are resized from sg13g2_sdfrbpq_1 to
# sg13g2_sdfrbpq_2 in the first round (the ECO otherwise bars flip-flops
# from resizing). Each drives its port's buffer chain, and the smaller
# register's clock to output into that load leaves the ports no setup
# margin. The larger cell is one site wider.
#
# A repair buffer on such a register's output keeps its place. It carries
# the register's far loads (the next scan input and an inverter of the
# arbiter up to 590 um south), and the first round's chain removal takes out
# buffers named rebuffer*, which would put those loads back on the register
# outputs and fail the tile request ports. Such buffers are renamed so that
# they are not taken for chain members.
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
