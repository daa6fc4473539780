// ============================================================================
// gcu_footprint_seq.sv
// Box footprints, axis weights and the quad walk
// ============================================================================
module gcu_footprint_seq
  import gcu_pkg::*;
#(
  localparam int WA = AXIS_BITS + 1
) (
  input  logic          clk,
  input  logic          lookup_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [11:0]   frame_w,
  input  logic [11:0]   frame_h,
  // Stepper pixels
  input  logic          pixel_valid,
  input  logic [15:0]   pixel_u,
  input  logic [15:0]   pixel_v,
  input  logic [5:0]    pixel_sx,
  input  logic [5:0]    pixel_sy,
  input  logic [2:0]    pixel_index,
  output logic          box_valid,
  // Lookahead pixel
  output logic          look_valid,
  output logic          look_outside,
  output logic [15:0]   look_start_x,
  output logic [15:0]   look_start_y,
  output logic [5:0]    look_sx,
  output logic [5:0]    look_sy,
  output logic [2:0]    look_index,
  output logic [6:0]    look_col_first,
  output logic [6:0]    look_col_last,
  output logic [8:0]    look_row_first,
  output logic [8:0]    look_row_last,
  output logic [3:0]    look_tile_mask,
  // Read-side geometry
  input  logic          geometry_load,
  input  logic          geometry_border,
  input  logic [4:0]    geometry_x0,
  input  logic [2:0]    geometry_y0,
  input  logic [1:0]    geometry_span_x,
  input  logic [1:0]    geometry_span_y,
  input  logic [3:0]    geometry_in_x,
  input  logic [3:0]    geometry_in_y,
  input  logic          geometry_col_parity,
  input  logic          geometry_row_parity,
  input  logic [4:0]    geometry_cover_first_x,
  input  logic [4:0]    geometry_cover_last_x,
  input  logic [4:0]    geometry_cover_first_y,
  input  logic [4:0]    geometry_cover_last_y,
  input  logic [12:0]   geometry_recip_x,
  input  logic [12:0]   geometry_recip_y,
  // Quad walk
  input  logic          read_go,
  input  logic [15:0]   read_slots,
  input  logic [15:0]   read_busy,
  output logic          walk_ready,
  output logic [15:0]   walk_busy,
  // Bank reads
  output logic [3:0]    bank_read_enable,
  output logic [31:0]   bank_read_addr,
  // Quads to the filter
  output logic          quad_valid,
  output logic          quad_first,
  output logic          quad_last,
  output logic [3:0]    quad_in_frame,
  output logic [4*WA-1:0] quad_weight_x,
  output logic [4*WA-1:0] quad_weight_y
);

  localparam logic [WA+1:0] AXIS_ONE   = (WA + 2)'(1 << AXIS_BITS);
  localparam logic [17:0]   ROUND_HALF = 18'(1 << (11 - AXIS_BITS));

  // Axis weight of a texel that the box covers over covered/16 texel
  function automatic logic [WA-1:0] cover_weight(input logic [4:0] covered, input logic [12:0] recip);
    logic [17:0] scaled;
    scaled = 18'(covered * recip) + ROUND_HALF;
    return WA'(scaled >> (12 - AXIS_BITS));
  endfunction

  // Axis weights of a footprint before the remainder
  function automatic logic [4*WA-1:0] assemble(
    input logic [1:0]    span,
    input logic [WA-1:0] first,
    input logic [WA-1:0] last,
    input logic [WA-1:0] full
  );
    logic [4*WA-1:0] packed_weights;
    packed_weights[0 +: WA] = first;
    for (int t = 1; t < 4; t++) begin
      if (2'(t) < span) begin
        packed_weights[t*WA +: WA] = full;
      end else if (2'(t) == span) begin
        packed_weights[t*WA +: WA] = last;
      end else begin
        packed_weights[t*WA +: WA] = '0;
      end
    end
    return packed_weights;
  endfunction

  // Lowest index of the largest weight, which takes the remainder
  function automatic logic [1:0] largest(input logic [4*WA-1:0] weights);
    logic [1:0] best_low;
    logic [1:0] best_high;
    best_low  = (weights[WA +: WA] > weights[0 +: WA]) ? 2'd1 : 2'd0;
    best_high = (weights[3*WA +: WA] > weights[2*WA +: WA]) ? 2'd3 : 2'd2;
    return (weights[best_high*WA +: WA] > weights[best_low*WA +: WA]) ? best_high : best_low;
  endfunction

  // Unit weight less the sum of the weights
  function automatic logic [WA-1:0] remainder(input logic [4*WA-1:0] weights);
    logic [WA+1:0] total;
    total = (WA + 2)'(weights[0 +: WA]) + (WA + 2)'(weights[WA +: WA]) + (WA + 2)'(weights[2*WA +: WA]) + (WA + 2)'(weights[3*WA +: WA]);
    return WA'(AXIS_ONE - total);
  endfunction

  // ==========================================================================
  // Front pipeline, lookup clock
  // ==========================================================================
  logic [16:0] box_start_x;
  logic [16:0] box_start_y;
  logic [5:0]  box_sx;
  logic [5:0]  box_sy;
  logic [2:0]  box_index;
  logic        outside_x;
  logic        outside_y;
  logic [6:0]  col_first;
  logic [6:0]  col_last;
  logic [8:0]  row_first;
  logic [8:0]  row_last;
  logic        two_cols;
  logic        two_rows;

  // Box start
  // The lookup clock ticks only when the front pipeline advances.
  always_ff @(posedge lookup_clk) begin
    box_start_x <= {pixel_u[15], pixel_u} - {12'd0, pixel_sx[5:1]};
    box_start_y <= {pixel_v[15], pixel_v} - {12'd0, pixel_sy[5:1]};
    box_sx      <= pixel_sx;
    box_sy      <= pixel_sy;
    box_index   <= pixel_index;
  end

  // Extent and tiles
  gcu_footprint_axis #(
    .TILE_SHIFT (4),
    .TILE_BITS  (7)
  ) u_look_x (
    .start      (box_start_x),
    .scale      (box_sx),
    .limit      (frame_w),
    .outside    (outside_x),
    .tile_first (col_first),
    .tile_last  (col_last),
    .two_tiles  (two_cols)
  );

  gcu_footprint_axis #(
    .TILE_SHIFT (2),
    .TILE_BITS  (9)
  ) u_look_y (
    .start      (box_start_y),
    .scale      (box_sy),
    .limit      (frame_h),
    .outside    (outside_y),
    .tile_first (row_first),
    .tile_last  (row_last),
    .two_tiles  (two_rows)
  );


  always_ff @(posedge lookup_clk) begin
    look_outside   <= outside_x | outside_y;
    look_start_x   <= box_start_x[15:0];
    look_start_y   <= box_start_y[15:0];
    look_sx        <= box_sx;
    look_sy        <= box_sy;
    look_index     <= box_index;
    look_col_first <= col_first;
    look_col_last  <= col_last;
    look_row_first <= row_first;
    look_row_last  <= row_last;
    look_tile_mask <= (outside_x | outside_y) ? 4'b0000 : {two_rows & two_cols, two_rows, two_cols, 1'b1};
  end

  // Front valid flags
  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid  <= 1'b0;
      look_valid <= 1'b0;
    end else begin
      box_valid  <= pixel_valid;
      look_valid <= box_valid;
    end
  end

  // ==========================================================================
  // Read-side geometry and raw axis weights
  // ==========================================================================
  logic [4:0]    geo_x0;
  logic [2:0]    geo_y0;
  logic [1:0]    geo_span_x;
  logic [1:0]    geo_span_y;
  logic [3:0]    geo_in_x;
  logic [3:0]    geo_in_y;
  logic          geo_col_parity;
  logic          geo_row_parity;
  logic [WA-1:0] geo_first_x;
  logic [WA-1:0] geo_last_x;
  logic [WA-1:0] geo_full_x;
  logic [WA-1:0] geo_first_y;
  logic [WA-1:0] geo_last_y;
  logic [WA-1:0] geo_full_y;

  // Coverage times reciprocal, its own stage
  // A wholly outside pixel walks one quad with unit weight on a border texel.
  always_ff @(posedge clk) begin
    if (geometry_load) begin
      geo_x0         <= geometry_border ? 5'd0 : geometry_x0;
      geo_y0         <= geometry_border ? 3'd0 : geometry_y0;
      geo_span_x     <= geometry_border ? 2'd0 : geometry_span_x;
      geo_span_y     <= geometry_border ? 2'd0 : geometry_span_y;
      geo_in_x       <= geometry_border ? 4'b0000 : geometry_in_x;
      geo_in_y       <= geometry_border ? 4'b0000 : geometry_in_y;
      geo_col_parity <= geometry_col_parity;
      geo_row_parity <= geometry_row_parity;
      geo_first_x    <= cover_weight(geometry_cover_first_x, geometry_recip_x);
      geo_last_x     <= cover_weight(geometry_cover_last_x, geometry_recip_x);
      geo_full_x     <= cover_weight(5'd16, geometry_recip_x);
      geo_first_y    <= cover_weight(geometry_cover_first_y, geometry_recip_y);
      geo_last_y     <= cover_weight(geometry_cover_last_y, geometry_recip_y);
      geo_full_y     <= cover_weight(5'd16, geometry_recip_y);
    end
  end

  // ==========================================================================
  // Quad walk
  // ==========================================================================
  logic            walk_valid;
  logic            walk_qx;
  logic            walk_qy;
  logic [4:0]      walk_x0;
  logic [2:0]      walk_y0;
  logic [1:0]      walk_span_x;
  logic [1:0]      walk_span_y;
  logic [3:0]      walk_in_x;
  logic [3:0]      walk_in_y;
  logic            walk_col_parity;
  logic            walk_row_parity;
  logic [15:0]     walk_slots;
  logic [15:0]     walk_pins;
  logic [4*WA-1:0] walk_weight_x;
  logic [4*WA-1:0] walk_weight_y;
  logic [1:0]      walk_best_x;
  logic [1:0]      walk_best_y;
  logic [WA-1:0]   walk_rest_x;
  logic [WA-1:0]   walk_rest_y;
  logic [4*WA-1:0] geo_weight_x;
  logic [4*WA-1:0] geo_weight_y;
  logic            walk_last_x;
  logic            walk_last;

  assign walk_last_x = (walk_qx == walk_span_x[1]);
  assign walk_last   = walk_last_x & (walk_qy == walk_span_y[1]);
  assign walk_ready  = ~walk_valid | walk_last;
  assign walk_busy   = walk_valid ? walk_pins : 16'd0;

  assign geo_weight_x = assemble(geo_span_x, geo_first_x, geo_last_x, geo_full_x);
  assign geo_weight_y = assemble(geo_span_y, geo_first_y, geo_last_y, geo_full_y);

  // Pixel register, weights with their remainders
  // The remainder is added when a weight is picked for a bank.
  always_ff @(posedge clk) begin
    if (read_go) begin
      walk_x0         <= geo_x0;
      walk_y0         <= geo_y0;
      walk_span_x     <= geo_span_x;
      walk_span_y     <= geo_span_y;
      walk_in_x       <= geo_in_x;
      walk_in_y       <= geo_in_y;
      walk_col_parity <= geo_col_parity;
      walk_row_parity <= geo_row_parity;
      walk_slots      <= read_slots;
      walk_pins       <= read_busy;
      walk_weight_x   <= geo_weight_x;
      walk_weight_y   <= geo_weight_y;
      walk_best_x     <= largest(geo_weight_x);
      walk_best_y     <= largest(geo_weight_y);
      walk_rest_x     <= remainder(geo_weight_x);
      walk_rest_y     <= remainder(geo_weight_y);
    end
  end

  // Quad counters, qy outer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_qx    <= 1'b0;
      walk_qy    <= 1'b0;
    end else begin
      if (read_go) begin
        assert (test_mode || (walk_ready)) else $error("gcu_footprint_seq: pixel started while the walk is busy");
        walk_valid <= 1'b1;
        walk_qx    <= 1'b0;
        walk_qy    <= 1'b0;
      end else if (walk_valid) begin
        if (walk_last) begin
          walk_valid <= 1'b0;
        end else if (walk_last_x) begin
          walk_qx <= 1'b0;
          walk_qy <= 1'b1;
        end else begin
          walk_qx <= 1'b1;
        end
      end
    end
  end

  // Bank of texel (dx, dy) follows the parity of the footprint origin
  logic [3:0]    next_enable;
  logic [31:0]   next_addr;
  logic [3:0]    next_in_frame;
  logic [4*WA-1:0] next_weight_x;
  logic [4*WA-1:0] next_weight_y;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0] tx;
      logic [1:0] ty;
      logic [4:0] column;
      logic [2:0] row;
      logic [1:0] tile;
      logic [3:0] slot;
      logic       in_box;
      tx     = {walk_qx, 1'(n & 1) ^ walk_x0[0]};
      ty     = {walk_qy, 1'(n >> 1) ^ walk_y0[0]};
      column = walk_x0 + {3'd0, tx};
      row    = walk_y0 + {1'b0, ty};
      tile   = {row[2] ^ walk_row_parity, column[4] ^ walk_col_parity};
      slot   = walk_slots[4*tile +: 4];
      in_box = (tx <= walk_span_x) && (ty <= walk_span_y);
      next_in_frame[n]           = walk_in_x[tx] & walk_in_y[ty];
      next_enable[n]             = walk_valid & in_box & next_in_frame[n];
      next_addr[8*n +: 8]        = {slot, row[1], column[3:1]};
      next_weight_x[WA*n +: WA]  = walk_weight_x[WA*tx +: WA] + ((tx == walk_best_x) ? walk_rest_x : '0);
      next_weight_y[WA*n +: WA]  = walk_weight_y[WA*ty +: WA] + ((ty == walk_best_y) ? walk_rest_y : '0);
    end
  end

  // Bank address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
      quad_valid       <= 1'b0;
    end else begin
      bank_read_enable <= next_enable;
      quad_valid       <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_addr <= next_addr;
    quad_first     <= ~walk_qx & ~walk_qy;
    quad_last      <= walk_last;
    quad_in_frame  <= next_in_frame;
    quad_weight_x  <= next_weight_x;
    quad_weight_y  <= next_weight_y;
  end

endmodule
