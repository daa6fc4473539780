// ============================================================================
// cancale_gcu.sv
// Geometry corrector top level with four lanes
// ============================================================================
module cancale_gcu (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // Fill (north)
  input  logic         fill_valid,
  input  logic [2:0]   fill_id,
  input  logic [127:0] fill_data,

  // Tile request (north)
  output logic         tile_req_valid,
  input  logic         tile_req_ready,
  output logic [2:0]   tile_req_id,
  output logic [15:0]  tile_req_tile,

  // Pixel stream (east)
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_last,
  output logic [119:0] pix_data,

  // Register port (west)
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan (south)
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Resets, the core one also forcing the row setup clock gates open
  /* verilator lint_off SYNCASYNCNET */
  logic             core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             port_reset_n;
  logic             lane_reset_flop_n;
  logic             lane_reset_n;

  // Settings
  logic [11:0]      cfg_frame_w;
  logic [11:0]      cfg_frame_h;
  logic [29:0]      cfg_border;
  logic [10:0]      cfg_patch_h;
  logic [2:0]       cfg_patch_col;
  logic [2:0]       cfg_patch_row;
  logic [5:0]       cfg_x_offset;
  logic [10:0]      cfg_y_offset;
  logic [10:0]      cfg_stripe_h;

  // Stripe control
  logic             start;
  logic             setup_idle;
  logic             arbiter_idle;
  logic             stripe_last;
  logic             fill_error;
  logic             fill_beat;
  logic [1:0]       head_lane;

  // Patch store
  logic             patch_req;
  logic             patch_write;
  logic [1:0]       patch_sram;
  logic [7:0]       patch_word;
  logic             patch_field;
  logic [23:0]      patch_wdata;
  logic             patch_done;
  logic [23:0]      patch_rdata;
  logic             store_hold;
  logic             store_read;
  logic [7:0]       store_addr;
  logic [3:0][47:0] store_data;

  // Lane links
  logic [3:0]        seed_valid;
  logic [3:0][63:0]  seed_data;
  logic [3:0]        seed_credit;
  logic [3:0]        miss_valid;
  logic [3:0]        miss_demand;
  logic [3:0][15:0]  miss_tile;
  logic [3:0]        miss_credit;
  logic [3:0][15:0]  miss_busy;
  logic              map_valid;
  logic [1:0]        map_op;
  logic [3:0]        map_slot;
  logic [15:0]       map_tile;
  logic              lane_fill_valid;
  logic [3:0]        lane_fill_slot;
  logic [3:0]        lane_fill_beat;
  logic [127:0]      lane_fill_data;
  logic [3:0]        lane_pix_valid;
  logic [3:0][29:0]  lane_pix_data;
  logic [3:0]        lane_pix_credit;
  logic [3:0][3:0]   lane_scan_out;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  gcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  gcu_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_reset_n)
  );

  // One register drives all four lane resets so they leave reset together.
  // In test mode the lanes take the rst_n port instead, because this register
  // is a scan flop and a shift must not reset the lanes.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_reset_flop_n <= 1'b0;
    end else begin
      lane_reset_flop_n <= 1'b1;
    end
  end

  assign lane_reset_n = test_mode ? rst_n : lane_reset_flop_n;

  // --------------------------------------------------------------------------
  // Top units
  // --------------------------------------------------------------------------
  gcu_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (port_reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .patch_req     (patch_req),
    .patch_write   (patch_write),
    .patch_sram    (patch_sram),
    .patch_word    (patch_word),
    .patch_field   (patch_field),
    .patch_wdata   (patch_wdata),
    .patch_done    (patch_done),
    .patch_rdata   (patch_rdata),
    .start         (start),
    .setup_idle    (setup_idle),
    .arbiter_idle  (arbiter_idle),
    .stripe_last   (stripe_last),
    .fill_error    (fill_error),
    .fill_beat     (fill_beat),
    .cfg_frame_w   (cfg_frame_w),
    .cfg_frame_h   (cfg_frame_h),
    .cfg_border    (cfg_border),
    .cfg_patch_h   (cfg_patch_h),
    .cfg_patch_col (cfg_patch_col),
    .cfg_patch_row (cfg_patch_row),
    .cfg_x_offset  (cfg_x_offset),
    .cfg_y_offset  (cfg_y_offset),
    .cfg_stripe_h  (cfg_stripe_h)
  );

  gcu_patch_store u_patch_store (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .setup_hold   (store_hold),
    .setup_read   (store_read),
    .setup_addr   (store_addr),
    .setup_data   (store_data),
    .access_req   (patch_req),
    .access_write (patch_write),
    .access_sram  (patch_sram),
    .access_word  (patch_word),
    .access_field (patch_field),
    .access_wdata (patch_wdata),
    .access_done  (patch_done),
    .access_rdata (patch_rdata)
  );

  gcu_row_setup u_row_setup (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (start),
    .patch_col   (cfg_patch_col),
    .patch_row   (cfg_patch_row),
    .x_offset    (cfg_x_offset),
    .y_offset    (cfg_y_offset),
    .patch_h     (cfg_patch_h),
    .stripe_h    (cfg_stripe_h),
    .store_hold  (store_hold),
    .store_read  (store_read),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_credit (seed_credit),
    .idle        (setup_idle)
  );

  gcu_miss_arbiter u_miss_arbiter (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .start            (start),
    .frame_w          (cfg_frame_w),
    .frame_h          (cfg_frame_h),
    .head_lane        (head_lane),
    .lane_miss_valid  (miss_valid),
    .lane_miss_demand (miss_demand),
    .lane_miss_tile   (miss_tile),
    .lane_miss_busy   (miss_busy),
    .lane_miss_credit (miss_credit),
    .map_valid        (map_valid),
    .map_op           (map_op),
    .map_slot         (map_slot),
    .map_tile         (map_tile),
    .lane_fill_valid  (lane_fill_valid),
    .lane_fill_slot   (lane_fill_slot),
    .lane_fill_beat   (lane_fill_beat),
    .lane_fill_data   (lane_fill_data),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .tile_req_valid   (tile_req_valid),
    .tile_req_ready   (tile_req_ready),
    .tile_req_id      (tile_req_id),
    .tile_req_tile    (tile_req_tile),
    .fill_error       (fill_error),
    .fill_beat        (fill_beat),
    .idle             (arbiter_idle)
  );

  gcu_merge u_merge (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .start           (start),
    .stripe_h        (cfg_stripe_h),
    .lane_pix_valid  (lane_pix_valid),
    .lane_pix_data   (lane_pix_data),
    .lane_pix_credit (lane_pix_credit),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_last        (pix_last),
    .pix_data        (pix_data),
    .head_lane       (head_lane),
    .stripe_last     (stripe_last)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  gcu_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (lane_scan_out[0]),
    .cfg_frame_w (cfg_frame_w),
    .cfg_frame_h (cfg_frame_h),
    .cfg_border  (cfg_border),
    .seed_valid  (seed_valid[0]),
    .seed_data   (seed_data[0]),
    .seed_credit (seed_credit[0]),
    .miss_valid  (miss_valid[0]),
    .miss_demand (miss_demand[0]),
    .miss_tile   (miss_tile[0]),
    .miss_credit (miss_credit[0]),
    .miss_busy   (miss_busy[0]),
    .map_valid   (map_valid),
    .map_op      (map_op),
    .map_slot    (map_slot),
    .map_tile    (map_tile),
    .fill_valid  (lane_fill_valid),
    .fill_slot   (lane_fill_slot),
    .fill_beat   (lane_fill_beat),
    .fill_data   (lane_fill_data),
    .pix_valid   (lane_pix_valid[0]),
    .pix_data    (lane_pix_data[0]),
    .pix_credit  (lane_pix_credit[0])
  );

  gcu_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (lane_scan_out[1]),
    .cfg_frame_w (cfg_frame_w),
    .cfg_frame_h (cfg_frame_h),
    .cfg_border  (cfg_border),
    .seed_valid  (seed_valid[1]),
    .seed_data   (seed_data[1]),
    .seed_credit (seed_credit[1]),
    .miss_valid  (miss_valid[1]),
    .miss_demand (miss_demand[1]),
    .miss_tile   (miss_tile[1]),
    .miss_credit (miss_credit[1]),
    .miss_busy   (miss_busy[1]),
    .map_valid   (map_valid),
    .map_op      (map_op),
    .map_slot    (map_slot),
    .map_tile    (map_tile),
    .fill_valid  (lane_fill_valid),
    .fill_slot   (lane_fill_slot),
    .fill_beat   (lane_fill_beat),
    .fill_data   (lane_fill_data),
    .pix_valid   (lane_pix_valid[1]),
    .pix_data    (lane_pix_data[1]),
    .pix_credit  (lane_pix_credit[1])
  );

  gcu_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (lane_scan_out[2]),
    .cfg_frame_w (cfg_frame_w),
    .cfg_frame_h (cfg_frame_h),
    .cfg_border  (cfg_border),
    .seed_valid  (seed_valid[2]),
    .seed_data   (seed_data[2]),
    .seed_credit (seed_credit[2]),
    .miss_valid  (miss_valid[2]),
    .miss_demand (miss_demand[2]),
    .miss_tile   (miss_tile[2]),
    .miss_credit (miss_credit[2]),
    .miss_busy   (miss_busy[2]),
    .map_valid   (map_valid),
    .map_op      (map_op),
    .map_slot    (map_slot),
    .map_tile    (map_tile),
    .fill_valid  (lane_fill_valid),
    .fill_slot   (lane_fill_slot),
    .fill_beat   (lane_fill_beat),
    .fill_data   (lane_fill_data),
    .pix_valid   (lane_pix_valid[2]),
    .pix_data    (lane_pix_data[2]),
    .pix_credit  (lane_pix_credit[2])
  );

  gcu_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (lane_scan_out[3]),
    .cfg_frame_w (cfg_frame_w),
    .cfg_frame_h (cfg_frame_h),
    .cfg_border  (cfg_border),
    .seed_valid  (seed_valid[3]),
    .seed_data   (seed_data[3]),
    .seed_credit (seed_credit[3]),
    .miss_valid  (miss_valid[3]),
    .miss_demand (miss_demand[3]),
    .miss_tile   (miss_tile[3]),
    .miss_credit (miss_credit[3]),
    .miss_busy   (miss_busy[3]),
    .map_valid   (map_valid),
    .map_op      (map_op),
    .map_slot    (map_slot),
    .map_tile    (map_tile),
    .fill_valid  (lane_fill_valid),
    .fill_slot   (lane_fill_slot),
    .fill_beat   (lane_fill_beat),
    .fill_data   (lane_fill_data),
    .pix_valid   (lane_pix_valid[3]),
    .pix_data    (lane_pix_data[3]),
    .pix_credit  (lane_pix_credit[3])
  );

  // Top chains on scan_in[19:16] are stitched later
  assign scan_out = {4'd0, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
