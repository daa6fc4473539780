# ============================================================================
# config.tcl
# Lane partition settings by flow stage
# ============================================================================

# Design
set top                 gcu_lane
set macros              {RM_IHPSG13_2P_256x32_c2_bm_bist}
set sdc_file            constraints/gcu_lane.sdc
set clock_port          clk

# Synthesis
set abc_period_ps       7140

# Floorplan: the outline follows the cell area at the starting utilization
# until die_size is set to {width height} at RTL freeze
set core_utilization    0.53
set core_aspect         [expr {1045.0 / 1160.0}]
set die_size            {1316.64 1190.70}
set core_margin         {10.08 11.34}
set macro_halo          10.0
set bank_channel        70.0
set bank_gap            20.0
set pin_zone            600.0
set fence_overhang      20.0
set fence_max_pins      12
set fence_capture       25.0

# Port registers: rows under the pin edge that hold them until the tree
# (port_registers.tcl)
set port_register_rows  12

# Power grid
set grid_metal5_width   2.2
set grid_top1_width     2.2
set grid_top1_pitch     75.6
set grid_bank_pitch     25.2
set grid_bank_offset    8.0

# Placement. Repair keeps 20% of slew and capacitance and 0.2 ns of setup
# in hand, since global routing reads the filter's products worse than
# placement does, and no repair uses sg13g2_buf_1
set place_density       0.60
set timing_driven       1
set place_repair_timing 1
set place_slew_margin   20
set place_setup_margin  0.2
set repair_dont_use     {sg13g2_buf_1}
# Legalization reach in um across and up. Repair can leave wire buffers
# over a bank, beyond the legalizer's default reach of 500 sites (240 um)
# from the nearest row
set legal_displacement  {500 200}

# Scan
set scan_chains         4
set scan_enable_port    scan_en
set scan_in_port        {scan_in[%d]}
set scan_out_port       {scan_out[%d]}
set scan_band           30.24
set scan_skip           {*.stage1*}

# Clock tree. Buffers 200 um apart give an earlier register clock than
# 100 um, with about the same spread.
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_split_buffer   sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 150
set cts_buffer_distance  200
# Clock gates with more registers than this are split by position before
# the tree is built (clock_gates.tcl): the filter's gate (636 registers)
# and the lookup gate (401) set the depth to which the tree builder
# balances every other branch
# At most 64 registers a group, so that its tree needs no more than eight
# clusters under one root
set clock_gate_max_sinks 64
# and groups longer than 400 um are halved too. Over distant clusters (the
# filter's bank read registers), one gate copy's tree runs up and down
# between them and clocks them late.
set clock_gate_max_extent 400
# Leaf nets earlier than the 90th percentile of the leaf means by more than
# 30 ps get a buffer (clock_balance.tcl)
set clock_balance_percentile 90
set clock_balance_tolerance  0.03
set clock_balance_rounds     2
set clock_balance_cells      {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set sram_clock_early     0.4
set sram_tap_buffer      sg13g2_buf_4
set bank_driver_buffer   sg13g2_buf_4
# A driver further than this from a channel's bank pins gets a buffer beside
# them (bank_drivers.tcl)
set bank_driver_reach    100.0
set sram_tap_delay       0.15
set hold_margin          0.1
set cts_setup_margin     0.2

# Clock ECO on the routed database (clock_eco.tcl): each leaf driver is
# stepped along these cells towards the 90th percentile of the routed leaf
# means, and the bank taps towards 0.4 ns ahead of it
set clock_eco_cells      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_eco_percentile 90
set clock_eco_tolerance  0.03
# Leaves that no size brings in take one of these ahead of their driver
set clock_eco_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_eco_rounds     5
# Clock transition at the registers at most 0.18 ns at the slow corner, about
# 0.13 ns at the typical corner, where sign-off allows 150 ps
set clock_eco_max_slew   0.18

# ECO round: slew and capacitance repaired with a 20% margin, before and
# after hold repair, and setup with 0.35 ns, because sign-off reads the
# port paths worse than the flow's own extraction
set eco_slew_margin      20
set eco_setup_margin     0.35
# Nets that the ECO's repair changes are timed with the placement estimate
set eco_parasitics_source placement
# Repair rounds on the new extraction while a miss remains (eco.tcl),
# since a reroute can lengthen the nets that a round repaired
set eco_rounds 3

# Routing. The adjustments move wires off Metal2 and Metal3, which at 0.2
# leave the detailed router many violations. Any higher, global routing
# overflows under the pin zone, where a region adjustment only takes
# tracks away.
set max_route_layer     Metal5
# The 5% most critical nets are routed first, so that the seed data nets
# are not detoured round the crowded north-east corner
set route_critical_nets 5
# No hold repair on global-route parasitics, because the cells that it adds
# in the pin rows make the seed data nets detour round them. The ECO round
# repairs hold on extraction.
set route_hold_repair   0
set route_adjustments   {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
