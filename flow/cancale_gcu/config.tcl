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
# cells fill the band and spur at the starting utilization. A die_size
# (width height) freezes the outline, here the derivation at 0.55 with the
# routed lane views for the top cells of commit fd5b117, one row higher than
# the floorplan stage now derives (Cancale-GCU Specification, section 10.4).
set core_utilization 0.55
set die_size         {2752.80 3050.46}
set macro_halo       5.0

# North port registers, held in the spur during global placement
# (fences.tcl); everything else is kept out of it until then
set spur_port_names  {fill_valid fill_id* fill_data* tile_req_valid tile_req_id* tile_req_tile*}

# Placement. Repair keeps 20% of slew and capacitance in hand, because
# without it nets end over the 300 fF limit and the patch SRAM read enable
# over its slew limit. The lane's setup margin and its bar on sg13g2_buf_1
# in every repair stall hold repair after the tree, so the top sets no
# margin and bars sg13g2_buf_1 in placement repair alone.
set place_density       0.60
set timing_driven       1
set place_repair_timing 1
set place_slew_margin   20
# Chains of sg13g2_buf_1 from placement repair leave the miss arbiter's
# hint_head to look_tile paths short of setup after the ECO
set place_dont_use      {sg13g2_buf_1}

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
set clock_split_buffer   sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 150
# Buffers 400 um apart, as on the trunk. A stage takes about the same
# delay at 200 um, which makes the register tree deeper.
set cts_buffer_distance  400
# Row setup's four clock gates drive 516 to 912 registers each across the
# band (clock_gates.tcl)
# At most 64 registers a group, so that its tree needs no more than eight
# clusters under one root
set clock_gate_max_sinks 64
# Leaf nets earlier than the 90th percentile of the leaf means by more than
# 30 ps get a buffer (clock_balance.tcl), before the register root is
# balanced to the lanes. No sg13g2_buf_1 or delay cell balances a leaf
# here, because behind them the registers' clock slews past sign-off's
# 150 ps at the typical corner
set clock_balance_percentile 90
set clock_balance_tolerance  0.03
set clock_balance_rounds     2
set clock_balance_cells      {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# A balance cell may not slew its registers' clock past 0.2 ns at the slow
# corner on the placement estimate. A small cell on a long leaf can
# otherwise pass sign-off's 150 ps at the typical corner.
set clock_balance_max_slew   0.2
set sram_clock_early     0.4
set sram_tap_buffer      sg13g2_buf_4
# Read registers in the rows beside each patch SRAM's pins through global
# placement (sram_registers.tcl), and a driver beside each SRAM on the nets
# that the four share (bank_drivers.tcl)
set sram_register_rows   4
set bank_driver_buffer   sg13g2_buf_4
# A single-drive cell (name ending in _1) that drives a patch SRAM's input
# from further than this, in um, gets the same driver beside the pins,
# because such a cell can drive the pin past its slew limit
set sram_weak_driver_reach 50.0
set sram_tap_delay       0.15
set hold_margin          0.1

# Routing
set route_adjustments   {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Lane clock trunk (clock_trunk.tcl, clock_blocks.tcl). A stage of up to
# 400 um is mostly the buffer's own delay, and longer stages add wire
# delay, so 400 um gives the earliest trunk.
set trunk_buffer        sg13g2_buf_16
set trunk_step          400.0
set trunk_offset        6.0
set balance_tolerance   0.05
# The trunk's nets are routed at three times the minimum spacing on Metal2
# to Metal5 (clock_blocks.tcl). At minimum spacing, coupling to the signal
# wires beside its Metal5 run along the band delays the lane pins.
set clock_ndr_nets      {clock_trunk_*}
set clock_ndr_spacing   {Metal2 0.63 Metal3 0.63 Metal4 0.63 Metal5 0.63}
# Output port registers on branches of their own, clocked at the slow
# corner inside the insertion their ports can stand (Cancale-GCU
# Specification, section 7.3). The arrivals are the late arrivals, with
# the 5% late derate, as setup reads them; flat timing's skew takes the
# mean of early and late, about 0.135 ns lower at these registers, and
# these two branches are the top's earliest sinks in it. They are planned
# as late as their outputs allow. The tile request outputs meet 2.95 ns
# only with the repair buffers on their registers kept by the ECO (eco.tcl).
set early_port_groups {
  tile_req {tile_req_valid tile_req_id* tile_req_tile*} 2.95
  pixel    {pix_valid pix_last pix_data*}                3.03
}
set max_balance_buffers 40

# Clock ECO on the routed database (clock_eco.tcl): registers towards the
# lanes' flip-flops (lane pins' routed mean plus the view's mean
# insertion), the port groups towards their arrivals above and the patch
# SRAM taps towards 0.4 ns ahead of the registers
set clock_eco_cells      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_eco_tolerance  0.03
# Patch SRAM taps 0.35 ns ahead of the registers. At 0.4 ns they are the
# earliest sinks after the tile request branch in flat timing.
set clock_eco_sram_offset 0.35
# Leaves that no size brings in take one of these ahead of their driver
set clock_eco_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_eco_rounds     5
# Clock transition at the registers at most 0.18 ns at the slow corner, about
# 0.13 ns at the typical corner, where sign-off allows 150 ps
set clock_eco_max_slew   0.18

# Legalization reach in um across and up. Hold cells at the patch SRAMs and
# the spur crowd their neighbourhoods; the spur's cells may need to move
# down it by most of its length.
set legal_displacement  {2000 1200}

# Hold at the fill inputs is repaired in the flow, with the fill input
# registers in rows at the spur's mouth in the band (port_registers.tcl),
# where the delay cells find room. Repair puts three delay cells of each
# input on its pin net, under the pin. Those in the spur's northmost
# 150 um are set in columns under their pins (port_chains.tcl).
set port_chain_depth 150.0

# Routing effort. Hold is not repaired on global-route parasitics, because
# the ECO round repairs setup, hold and slew on extracted parasitics.
# Detailed routing is bounded at 24 iterations, since later iterations
# remove few violations.
set route_hold_repair 0
set droute_end_iter   24
set eco_repair        1
set eco_slew_margin   20
# The ECO times the nets that its repair changes with the placement
# estimate, keeps sg13g2_buf_1 out of slew, fanout and setup repair, and
# removes no buffer (eco.tcl). Timed with no wire, the row setup gate
# enables read as met, and buffer removal there stops repair (GRT-0703).
set eco_parasitics_source   placement
# Setup margin for the reroute, which reads the pix_ready paths worse than
# repair does
set eco_setup_margin        0.15
set eco_dont_use            {sg13g2_buf_1}
set eco_skip_buffer_removal 1
# Repair rounds on the new extraction while a miss remains (eco.tcl),
# since a reroute can lengthen the nets that a round repaired. Two at the
# top, because a third round ends worse on the row setup seed gate copies
# and the stage keeps its last round.
set eco_rounds 2
