# ============================================================================
# cancale_gcu.shift.sdc
# Top level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 40.0 [get_ports clk]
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
# Scan shift: flip-flops take their scan inputs and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# Scan shift: both resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the tester holds both resets inactive, since a register held
# in reset does not shift. Timed as data, their release missed removal by
# 3.5 ns at the slow corner against 4 ns of insertion (sign-off of commit
# 131ef7a) on a transition that never happens while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# ----------------------------------------------------------------------------
# Core domain ports, against the clock pin
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n fill_valid fill_id[*] fill_data[*] tile_req_ready pix_ready scan_en test_mode}]
set core_outputs [get_ports {tile_req_valid tile_req_id[*] tile_req_tile[*] pix_valid pix_last pix_data[*]}]
set_input_delay  -clock clk -max 16.0 $core_inputs
set_input_delay  -clock clk -min 0.0  $core_inputs
set_output_delay -clock clk -max 16.0 $core_outputs
set_output_delay -clock clk -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# Register port domain ports, against its clock pin
# ----------------------------------------------------------------------------
set port_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  -clock reg_clk -max 16.0 $port_inputs
set_input_delay  -clock reg_clk -min 0.0  $port_inputs
set_output_delay -clock reg_clk -max 16.0 $port_outputs
set_output_delay -clock reg_clk -min 0.0  $port_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own chains on scan_in[19:16] shift on either clock, so the scan
# ports are timed against both
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock clk     -max 16.0 $scan_inputs
set_input_delay  -clock clk     -min 0.0  $scan_inputs
set_input_delay  -clock reg_clk -max 16.0 $scan_inputs -add_delay
set_input_delay  -clock reg_clk -min 0.0  $scan_inputs -add_delay
set_output_delay -clock clk     -max 16.0 $scan_outputs
set_output_delay -clock clk     -min 0.0  $scan_outputs
set_output_delay -clock reg_clk -max 16.0 $scan_outputs -add_delay
set_output_delay -clock reg_clk -min 0.0  $scan_outputs -add_delay

# ----------------------------------------------------------------------------
# Paths between clk and reg_clk
# ----------------------------------------------------------------------------
# No chain mixes the clocks, so every path between them is a functional
# path into a data input that a register does not take while scan_en is
# high. As in functional mode, each is bounded to one period of its
# capturing clock and has no hold check; the clocks are unrelated.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
