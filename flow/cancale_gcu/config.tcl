# ============================================================================
# config.tcl
# Top level settings by flow stage
# ============================================================================

# Design
set top            cancale_gcu
set macros         {RM_IHPSG13_1P_256x48_c2_bm_bist}
set blocks         {gcu_lane}
set block_macros   {RM_IHPSG13_2P_256x32_c2_bm_bist}
set sdc_file       constraints/cancale_gcu.func.sdc
set sdc_modes      {shift constraints/cancale_gcu.shift.sdc}
set clock_port     clk

# The platform's copy of the patch SRAM's Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169). The
# SRAM library's own copy gives 0.064 pF.
set sram_kit_libs  {RM_IHPSG13_1P_256x48_c2_bm_bist}

# Lane views: the routed lane's, or the placed lane's estimates when make
# is given LANE_VIEWS=placed
if {[info exists ::env(LANE_VIEW_DIR)]} {
  set block_dir $::env(LANE_VIEW_DIR)
} else {
  set block_dir build/gcu_lane/views
}

# Synthesis
set abc_period_ps  7140

# Floorplan: the band grows from the patch SRAM pairs' height until the top
# cells fill the band and spur at the starting utilization. A die_size of
# {width height} freezes the outline.
set core_utilization 0.55
set die_size         {2752.80 2910.60}
set macro_halo       5.0

# North port registers, held in the spur during global placement
# (fences.tcl); everything else is kept out of it until then
set spur_port_names  {fill_valid fill_id* fill_data* tile_req_valid tile_req_id* tile_req_tile*}

# Placement
set place_density       0.60
set timing_driven       1
set place_repair_timing 1

# Scan: the shared stitcher does not split chains by clock, so it stays off
# and place_global.tcl stitches the top's four chains by domain. Chain
# numbers are the scan port bits.
set scan_chains         0
set scan_domains        {clk {16 17 18} reg_clk {19}}
set scan_enable_port    scan_en
set scan_in_port        {scan_in[%d]}
set scan_out_port       {scan_out[%d]}
set scan_clock_pin      CLK
set scan_clock_gate     {sg13g2_slgcp_1 CLK}
set scan_band           22.68
set scan_first_stages   {*.stage1*}

# Routing: top signals stay at or below TopMetal1, supplies on TopMetal2
set max_route_layer  TopMetal1

# Clock tree. The lanes stay on the tree builder's macro tree, balanced by
# their views' insertion delay; the patch SRAMs join the register tree
# after it is built, clocked early.
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 150
set cts_buffer_distance  200
set sram_clock_early     0.4
set sram_tap_buffer      sg13g2_buf_4
set sram_tap_delay       0.15
set hold_margin          0.1

# Routing
set route_adjustments   {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Lane clock trunk (clock_trunk.tcl, clock_blocks.tcl). Buffers 400 um
# apart take about 0.15 ns a stage, as at 200 um, and halve the trunk.
set trunk_buffer        sg13g2_buf_16
set trunk_step          400.0
set trunk_offset        6.0
set balance_tolerance   0.05
set max_balance_buffers 40

# Legalization reach in um across and up. Hold cells at the patch SRAMs and
# the spur crowd their neighbourhoods; the spur's cells may need to move
# down it by most of its length.
set legal_displacement  {2000 1200}

# Hold at the fill inputs is not repaired in the flow (see the SDC). About
# 1,000 delay cells would be needed at 3.7 ns of insertion, and the spur
# has no room for them: legalizing them scattered the arbiter.
set hold_unrepaired_inputs {fill_valid fill_id[*] fill_data[*]}

# Routing effort. Global routing leaves about 480 congested gcells, most
# of them over the patch SRAMs, where only Metal5 and TopMetal1 cross
# (runs/top_route.rst, section 6). Hold is not repaired on global-route
# parasitics (-0.20 ns there). Detailed routing stops after 8 iterations:
# over the SRAMs it still had about 5,000 violations after 4 and fell by
# about 5% an iteration, and from the ninth on an iteration took 9 to 16
# minutes, so that 32 did not end within a session. The violations left
# are listed at sign-off. The ECO stage writes the routed database without
# a repair round, whose detailed route would meet the same violations.
set route_hold_repair 0
set droute_end_iter   8
set eco_repair        0
