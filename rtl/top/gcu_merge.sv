// ============================================================================
// gcu_merge.sv
// Lane pixel FIFOs merged into the pixel stream
// ============================================================================
module gcu_merge
  import gcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             start,
  input  logic [10:0]      stripe_h,

  // Lanes
  input  logic [3:0]       lane_pix_valid,
  input  logic [3:0][29:0] lane_pix_data,
  output logic [3:0]       lane_pix_credit,

  // Pixel stream
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic             pix_last,
  output logic [119:0]     pix_data,

  // Lane whose pixel the stream needs next, and end of stripe
  output logic [1:0]       head_lane,
  output logic             stripe_last
);

  localparam int COUNT_BITS = $clog2(PIX_FIFO_DEPTH + 1);

  logic [3:0]                 in_valid;
  logic [3:0][29:0]           in_data;
  logic [3:0]                 fifo_empty;
  logic [3:0]                 fifo_full;
  logic [3:0][29:0]           fifo_data;
  logic [3:0][COUNT_BITS-1:0] fifo_count;
  logic                       beat_pop;
  logic                       beat_last;
  logic [2:0]                 beat_index;
  logic [10:0]                rows_left;
  logic                       out_accept;
  logic                       skid_valid;
  logic [119:0]               skid_data;
  logic                       skid_last;
  logic [1:0]                 low_lane;
  logic [1:0]                 high_lane;
  logic [1:0]                 least_lane;

  // Lane inputs, registered at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_pix_data;
  end

  // Lane FIFOs
  for (genvar k = 0; k < 4; k++) begin : g_fifo
    gcu_fifo #(
      .WIDTH (30),
      .DEPTH (PIX_FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (in_valid[k]),
      .push_data (in_data[k]),
      .pop       (beat_pop),
      .pop_data  (fifo_data[k]),
      .empty     (fifo_empty[k]),
      .full      (fifo_full[k]),
      .count     (fifo_count[k])
    );
  end

  // A beat leaves the FIFOs only on registered state, never on pix_ready
  assign beat_pop  = ~|fifo_empty & ~(pix_valid & skid_valid);
  assign beat_last = (beat_index == 3'd7) & (rows_left == 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pix_credit <= '0;
      beat_index      <= '0;
      rows_left       <= '0;
    end else begin
      lane_pix_credit <= {4{beat_pop}};
      if (start) begin
        beat_index <= '0;
        rows_left  <= stripe_h;
      end else if (beat_pop) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == 3'd7) begin
          rows_left <= rows_left - 1'b1;
        end
      end
    end
  end

  // Output and skid registers, the only state that pix_ready steers
  assign out_accept = pix_valid & pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      stripe_last <= 1'b0;
    end else begin
      stripe_last <= out_accept & pix_last;
      if (!pix_valid || out_accept) begin
        pix_valid  <= skid_valid | beat_pop;
        skid_valid <= skid_valid & beat_pop;
      end else if (beat_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // pix_last is a control output, so it is reset like pix_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_last  <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (!pix_valid || out_accept) begin
        if (skid_valid) begin
          pix_last <= skid_last;
        end else if (beat_pop) begin
          pix_last <= beat_last;
        end
      end
      if (beat_pop && pix_valid && !pix_ready) begin
        skid_last <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pix_valid || out_accept) begin
      if (skid_valid) begin
        pix_data <= skid_data;
      end else if (beat_pop) begin
        pix_data <= fifo_data;
      end
    end
    if (beat_pop && pix_valid && !pix_ready) begin
      skid_data <= fifo_data;
    end
  end

  // A lane never sends without a credit. In test mode the lanes' scan
  // chains shift arbitrary data through their output registers.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(in_valid[k] && fifo_full[k]))
          else $error("merge: pixel from lane %0d into a full FIFO", k);
      end
    end
  end

  // Head lane: the lane holding the fewest pixels, lowest index on a tie
  always_comb begin
    low_lane   = (fifo_count[1] < fifo_count[0]) ? 2'd1 : 2'd0;
    high_lane  = (fifo_count[3] < fifo_count[2]) ? 2'd3 : 2'd2;
    least_lane = (fifo_count[high_lane] < fifo_count[low_lane]) ? high_lane : low_lane;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lane <= '0;
    end else begin
      head_lane <= least_lane;
    end
  end

endmodule
