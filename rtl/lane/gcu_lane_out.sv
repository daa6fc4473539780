// ============================================================================
// gcu_lane_out.sv
// Lane output FIFO and pixel credits to the merge
// ============================================================================
module gcu_lane_out
  import gcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Places reserved by the read check
  input  logic        reserve,
  output logic        space,
  // Filtered pixels
  input  logic        result_valid,
  input  logic [29:0] result_data,
  // Merge link
  input  logic        pix_credit,
  output logic        pix_valid,
  output logic [29:0] pix_data
);

  // A pixel reserves its place when its walk starts and reaches the FIFO nine
  // cycles later. The place is free again in the cycle after the pixel
  // leaves, so ten places keep one pixel a cycle going.
  localparam int OUT_DEPTH  = 10;
  localparam int SPACE_BITS = $clog2(OUT_DEPTH + 1);
  localparam int PIX_BITS   = $clog2(PIX_FIFO_DEPTH + 1);

  logic                  fifo_empty;
  logic                  fifo_full;
  logic [29:0]           fifo_head;
  logic                  send;
  logic [SPACE_BITS-1:0] free_places;
  logic [PIX_BITS-1:0]   merge_credits;

  assign send  = ~fifo_empty & (merge_credits != '0);
  assign space = (free_places != '0);

  gcu_gated_fifo #(
    .WIDTH (30),
    .DEPTH (OUT_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data (result_data),
    .pop       (send),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // Places and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_places   <= SPACE_BITS'(OUT_DEPTH);
      merge_credits <= PIX_BITS'(PIX_FIFO_DEPTH);
    end else begin
      assert (test_mode || (!(result_valid && fifo_full))) else $error("gcu_lane_out: pixel without a reserved place");
      assert (test_mode || (!(reserve && !space))) else $error("gcu_lane_out: reserve with no free place");
      assert (test_mode || (!(pix_credit && !send && merge_credits == PIX_BITS'(PIX_FIFO_DEPTH)))) else $error("gcu_lane_out: pixel credit above the merge FIFO depth");
      free_places   <= free_places - SPACE_BITS'(reserve) + SPACE_BITS'(send);
      merge_credits <= merge_credits - PIX_BITS'(send) + PIX_BITS'(pix_credit);
    end
  end

  // Pixel output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data  <= '0;
    end else begin
      pix_valid <= send;
      if (send) begin
        pix_data <= fifo_head;
      end
    end
  end

endmodule
