// ============================================================================
// gcu_lane.sv
// Lane partition top
// ============================================================================
module gcu_lane
  import gcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  // Settings
  input  logic [11:0]  cfg_frame_w,
  input  logic [11:0]  cfg_frame_h,
  input  logic [29:0]  cfg_border,
  // Row seeds
  input  logic         seed_valid,
  input  logic [63:0]  seed_data,
  output logic         seed_credit,
  // Misses and pins
  output logic         miss_valid,
  output logic         miss_demand,
  output logic [15:0]  miss_tile,
  input  logic         miss_credit,
  output logic [15:0]  miss_busy,
  // Slot map updates
  input  logic         map_valid,
  input  logic [1:0]   map_op,
  input  logic [3:0]   map_slot,
  input  logic [15:0]  map_tile,
  // Fill broadcast
  input  logic         fill_valid,
  input  logic [3:0]   fill_slot,
  input  logic [3:0]   fill_beat,
  input  logic [127:0] fill_data,
  // Pixels to the merge
  output logic         pix_valid,
  output logic [29:0]  pix_data,
  input  logic         pix_credit
);

  localparam int WA = AXIS_BITS + 1;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The edge register asserts with rst_n and releases on the next edge, so
  // the four lanes leave reset in the same cycle. In test mode the port
  // drives the lane reset directly so that scan controls it.
  logic reset_edge_n;
  logic lane_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_edge_n <= 1'b0;
    end else begin
      reset_edge_n <= rst_n;
    end
  end

  assign lane_rst_n = test_mode ? rst_n : reset_edge_n;

  // ==========================================================================
  // Input edge registers
  // ==========================================================================
  logic [11:0]  frame_w;
  logic [11:0]  frame_h;
  logic [29:0]  border;
  logic         seed_valid_q;
  logic [63:0]  seed_data_q;
  logic         miss_credit_q;
  logic         map_valid_q;
  logic [1:0]   map_op_q;
  logic [3:0]   map_slot_q;
  logic [15:0]  map_tile_q;
  logic         fill_valid_q;
  logic [3:0]   fill_slot_q;
  logic [3:0]   fill_beat_q;
  logic [127:0] fill_data_q;
  logic         pix_credit_q;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      seed_valid_q  <= 1'b0;
      miss_credit_q <= 1'b0;
      map_valid_q   <= 1'b0;
      fill_valid_q  <= 1'b0;
      pix_credit_q  <= 1'b0;
    end else begin
      seed_valid_q  <= seed_valid;
      miss_credit_q <= miss_credit;
      map_valid_q   <= map_valid;
      fill_valid_q  <= fill_valid;
      pix_credit_q  <= pix_credit;
    end
  end

  // A frame size of 0 stands for 2048
  always_ff @(posedge clk) begin
    frame_w     <= {cfg_frame_w[11] | (cfg_frame_w == 12'd0), cfg_frame_w[10:0]};
    frame_h     <= {cfg_frame_h[11] | (cfg_frame_h == 12'd0), cfg_frame_h[10:0]};
    border      <= cfg_border;
    seed_data_q <= seed_data;
    map_op_q    <= map_op;
    map_slot_q  <= map_slot;
    map_tile_q  <= map_tile;
    fill_slot_q <= fill_slot;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  // ==========================================================================
  // Lookup clock gate
  // ==========================================================================
  // The stepper and the footprint front move together and stop only while
  // the lookahead pixel waits for queue space.
  logic front_advance;
  logic lookup_enable;
  logic lookup_clk;
  logic stepper_busy;
  logic box_valid;
  logic look_valid;
  logic queue_full;

  assign front_advance = ~(look_valid & queue_full);
  assign lookup_enable = ~lane_rst_n | (front_advance & (stepper_busy | box_valid | look_valid));

  gcu_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_enable),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  // ==========================================================================
  // Units
  // ==========================================================================
  logic            pixel_valid;
  logic [15:0]     pixel_u;
  logic [15:0]     pixel_v;
  logic [5:0]      pixel_sx;
  logic [5:0]      pixel_sy;
  logic [2:0]      pixel_index;
  logic            look_outside;
  logic [15:0]     look_start_x;
  logic [15:0]     look_start_y;
  logic [5:0]      look_sx;
  logic [5:0]      look_sy;
  logic [2:0]      look_index;
  logic [6:0]      look_col_first;
  logic [6:0]      look_col_last;
  logic [8:0]      look_row_first;
  logic [8:0]      look_row_last;
  logic [3:0]      look_tile_mask;
  logic            geometry_load;
  logic            geometry_border;
  logic [4:0]      geometry_x0;
  logic [2:0]      geometry_y0;
  logic [1:0]      geometry_span_x;
  logic [1:0]      geometry_span_y;
  logic [3:0]      geometry_in_x;
  logic [3:0]      geometry_in_y;
  logic            geometry_col_parity;
  logic            geometry_row_parity;
  logic [4:0]      geometry_cover_first_x;
  logic [4:0]      geometry_cover_last_x;
  logic [4:0]      geometry_cover_first_y;
  logic [4:0]      geometry_cover_last_y;
  logic [12:0]     geometry_recip_x;
  logic [12:0]     geometry_recip_y;
  logic            read_go;
  logic [15:0]     read_slots;
  logic [15:0]     read_busy;
  logic            walk_ready;
  logic [15:0]     walk_busy;
  logic            out_space;
  logic [3:0]      bank_read_enable;
  logic [31:0]     bank_read_addr;
  logic [127:0]    bank_read_data;
  logic            quad_valid;
  logic            quad_first;
  logic            quad_last;
  logic [3:0]      quad_in_frame;
  logic [4*WA-1:0] quad_weight_x;
  logic [4*WA-1:0] quad_weight_y;
  logic            result_valid;
  logic [29:0]     result_data;

  gcu_lane_stepper u_stepper (
    .clk         (clk),
    .lookup_clk  (lookup_clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .seed_valid  (seed_valid_q),
    .seed_data   (seed_data_q),
    .seed_credit (seed_credit),
    .advance     (front_advance),
    .busy        (stepper_busy),
    .pixel_valid (pixel_valid),
    .pixel_u     (pixel_u),
    .pixel_v     (pixel_v),
    .pixel_sx    (pixel_sx),
    .pixel_sy    (pixel_sy),
    .pixel_index (pixel_index)
  );

  gcu_footprint_seq u_footprint (
    .clk                    (clk),
    .lookup_clk             (lookup_clk),
    .rst_n                  (lane_rst_n),
    .test_mode              (test_mode),
    .frame_w                (frame_w),
    .frame_h                (frame_h),
    .pixel_valid            (pixel_valid),
    .pixel_u                (pixel_u),
    .pixel_v                (pixel_v),
    .pixel_sx               (pixel_sx),
    .pixel_sy               (pixel_sy),
    .pixel_index            (pixel_index),
    .box_valid              (box_valid),
    .look_valid             (look_valid),
    .look_outside           (look_outside),
    .look_start_x           (look_start_x),
    .look_start_y           (look_start_y),
    .look_sx                (look_sx),
    .look_sy                (look_sy),
    .look_index             (look_index),
    .look_col_first         (look_col_first),
    .look_col_last          (look_col_last),
    .look_row_first         (look_row_first),
    .look_row_last          (look_row_last),
    .look_tile_mask         (look_tile_mask),
    .geometry_load          (geometry_load),
    .geometry_border        (geometry_border),
    .geometry_x0            (geometry_x0),
    .geometry_y0            (geometry_y0),
    .geometry_span_x        (geometry_span_x),
    .geometry_span_y        (geometry_span_y),
    .geometry_in_x          (geometry_in_x),
    .geometry_in_y          (geometry_in_y),
    .geometry_col_parity    (geometry_col_parity),
    .geometry_row_parity    (geometry_row_parity),
    .geometry_cover_first_x (geometry_cover_first_x),
    .geometry_cover_last_x  (geometry_cover_last_x),
    .geometry_cover_first_y (geometry_cover_first_y),
    .geometry_cover_last_y  (geometry_cover_last_y),
    .geometry_recip_x       (geometry_recip_x),
    .geometry_recip_y       (geometry_recip_y),
    .read_go                (read_go),
    .read_slots             (read_slots),
    .read_busy              (read_busy),
    .walk_ready             (walk_ready),
    .walk_busy              (walk_busy),
    .bank_read_enable       (bank_read_enable),
    .bank_read_addr         (bank_read_addr),
    .quad_valid             (quad_valid),
    .quad_first             (quad_first),
    .quad_last              (quad_last),
    .quad_in_frame          (quad_in_frame),
    .quad_weight_x          (quad_weight_x),
    .quad_weight_y          (quad_weight_y)
  );

  gcu_tile_cache u_tile_cache (
    .clk                    (clk),
    .rst_n                  (lane_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .frame_w                (frame_w),
    .frame_h                (frame_h),
    .map_valid              (map_valid_q),
    .map_op                 (map_op_q),
    .map_slot               (map_slot_q),
    .map_tile               (map_tile_q),
    .fill_valid             (fill_valid_q),
    .fill_slot              (fill_slot_q),
    .fill_beat              (fill_beat_q),
    .fill_data              (fill_data_q),
    .miss_valid             (miss_valid),
    .miss_demand            (miss_demand),
    .miss_tile              (miss_tile),
    .miss_credit            (miss_credit_q),
    .miss_busy              (miss_busy),
    .look_valid             (look_valid),
    .look_outside           (look_outside),
    .look_start_x           (look_start_x),
    .look_start_y           (look_start_y),
    .look_sx                (look_sx),
    .look_sy                (look_sy),
    .look_index             (look_index),
    .look_col_first         (look_col_first),
    .look_col_last          (look_col_last),
    .look_row_first         (look_row_first),
    .look_row_last          (look_row_last),
    .look_tile_mask         (look_tile_mask),
    .queue_full             (queue_full),
    .geometry_load          (geometry_load),
    .geometry_border        (geometry_border),
    .geometry_x0            (geometry_x0),
    .geometry_y0            (geometry_y0),
    .geometry_span_x        (geometry_span_x),
    .geometry_span_y        (geometry_span_y),
    .geometry_in_x          (geometry_in_x),
    .geometry_in_y          (geometry_in_y),
    .geometry_col_parity    (geometry_col_parity),
    .geometry_row_parity    (geometry_row_parity),
    .geometry_cover_first_x (geometry_cover_first_x),
    .geometry_cover_last_x  (geometry_cover_last_x),
    .geometry_cover_first_y (geometry_cover_first_y),
    .geometry_cover_last_y  (geometry_cover_last_y),
    .geometry_recip_x       (geometry_recip_x),
    .geometry_recip_y       (geometry_recip_y),
    .read_go                (read_go),
    .read_slots             (read_slots),
    .read_busy              (read_busy),
    .walk_ready             (walk_ready),
    .walk_busy              (walk_busy),
    .out_space              (out_space),
    .bank_read_enable       (bank_read_enable),
    .bank_read_addr         (bank_read_addr),
    .bank_read_data         (bank_read_data)
  );

  gcu_filter u_filter (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .border         (border),
    .quad_valid     (quad_valid),
    .quad_first     (quad_first),
    .quad_last      (quad_last),
    .quad_in_frame  (quad_in_frame),
    .quad_weight_x  (quad_weight_x),
    .quad_weight_y  (quad_weight_y),
    .bank_read_data (bank_read_data),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  gcu_lane_out u_out (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reserve      (read_go),
    .space        (out_space),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pix_credit   (pix_credit_q),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data)
  );

endmodule
