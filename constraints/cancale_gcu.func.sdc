# ============================================================================
# cancale_gcu.func.sdc
# Top level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 7.14 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "flow"} {
  # Flow only: scan_en stays free so that hold repair also sees the shift
  # paths; its own paths are timed in scan shift at 40 ns
  set_false_path -from [get_ports scan_en]
} else {
  # Functional mode: scan shift is off and the SRAM enables are free
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# ----------------------------------------------------------------------------
# Fill and tile request, against the clock pin
# ----------------------------------------------------------------------------
set_input_delay  -clock clk -max 3.2 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_input_delay  -clock clk -min 0.0 [get_ports {fill_valid fill_id[*] fill_data[*]}]

set_input_delay  -clock clk -max 3.2 [get_ports tile_req_ready]
set_input_delay  -clock clk -min 0.0 [get_ports tile_req_ready]
set_output_delay -clock clk -max 3.2 [get_ports {tile_req_valid tile_req_id[*] tile_req_tile[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {tile_req_valid tile_req_id[*] tile_req_tile[*]}]

# ----------------------------------------------------------------------------
# Pixel stream, against the clock pin
# ----------------------------------------------------------------------------
set_input_delay  -clock clk -max 2.9 [get_ports pix_ready]
set_input_delay  -clock clk -min 0.0 [get_ports pix_ready]
set_output_delay -clock clk -max 2.9 [get_ports {pix_valid pix_last pix_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {pix_valid pix_last pix_data[*]}]

# ----------------------------------------------------------------------------
# Register port, against its clock pin
# ----------------------------------------------------------------------------
set_input_delay  -clock reg_clk -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  -clock reg_clk -min 0.0  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay -clock reg_clk -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock reg_clk -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains shift only in scan shift mode, where these ports have their
# budget. Here they carry nothing and have no budget, so each path through
# them is bounded to one clk period instead. Chain 19 is the register
# clock's chain, so its ports are timed against reg_clk: timed against clk,
# the chain's last register to scan_out[19] would be a crossing of its own.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay  -clock clk     0.0 [get_ports $clk_scan_in]
set_output_delay -clock clk     0.0 [get_ports $clk_scan_out]
set_input_delay  -clock reg_clk 0.0 [get_ports {scan_in[19]}]
set_output_delay -clock reg_clk 0.0 [get_ports {scan_out[19]}]
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "flow"} {
  # Flow only: 0.25 ns of hold in hand on the clk chains' heads. Their paths
  # run on long top nets into the lanes, and the ECO times a net that it
  # changes with the placement estimate, whose wire resistance (the kit's
  # 2.07 ohm/um) is about three times Metal4's: on the 0.27 pF net from
  # hold15947 to u_lane0/scan_in[0] it read 0.322 ns of wire delay where
  # extraction read 0.151 ns, so its hold repair stopped short and the path
  # missed hold by 0.091 ns at the fast corner (top trial of commit
  # 27863fc). The same pins missed their lane budget minimum by 0.186 ns.
  set_input_delay -clock clk -min -0.25 [get_ports $clk_scan_in]
}
set_max_delay 7.14 -from [get_ports {scan_in[*]}]
set_max_delay 7.14 -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset asserts asynchronously and is released by a two-flop
# synchronizer of its own clock. Its path from the port is bounded to one
# period of that clock so that the assertion reaches the synchronizer within
# a cycle. The port's edge has no relation to the clock, so there is no hold
# check. The zero input delay only gives the port a launch clock.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------
# The register port passes its request and acknowledge flags through
# two-flop synchronizers, and its holding registers stay stable while the
# flag that qualifies them is set. Every path between the clocks is bounded
# to one clk period, so the held data settles before the synchronized flag
# is seen. The clocks are unrelated, so there is no hold check between them.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
