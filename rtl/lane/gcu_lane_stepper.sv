// ============================================================================
// gcu_lane_stepper.sv
// Row seed buffers and forward differencer
// ============================================================================
module gcu_lane_stepper (
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Row seeds
  input  logic        seed_valid,
  input  logic [63:0] seed_data,
  output logic        seed_credit,
  // Pixels
  input  logic        advance,
  output logic        busy,
  output logic        pixel_valid,
  output logic [15:0] pixel_u,
  output logic [15:0] pixel_v,
  output logic [5:0]  pixel_sx,
  output logic [5:0]  pixel_sy,
  output logic [2:0]  pixel_index
);

  localparam logic [2:0] LAST_BEAT  = 3'd4;
  localparam logic [2:0] LAST_PIXEL = 3'd7;
  localparam logic [2:0] ROW_BEATS  = 3'd5;

  // Scale from a signed offset: the magnitude of its integer part, clamped
  // to 1..48. upper holds the integer part (sign at the top) and frac_zero
  // says that the fraction below it is zero, so that the magnitude of a
  // negative offset is ~upper + frac_zero. The sum is never formed: the
  // clamps are decided on ~upper, and only its six low bits take the
  // increment. The scale thus ends six bits of carry after the register
  // rather than sixteen; the increment through the upper bits set the
  // lane's two slowest paths (seed data to row_sy, u_d1 to the footprint's
  // box start).
  function automatic logic [5:0] clamp_magnitude(input logic [15:0] upper, input logic frac_zero);
    logic [15:0] base;
    logic        carry;
    logic [6:0]  low;
    base  = upper[15] ? ~upper : upper;
    carry = upper[15] & frac_zero;
    low   = {1'b0, base[5:0]} + {6'd0, carry};
    if (base == 16'd0 && !carry) begin
      return 6'd1;
    end else if (base[15:6] != 10'd0 || low > 7'd48) begin
      return 6'd48;
    end else begin
      return low[5:0];
    end
  endfunction

  // ==========================================================================
  // Seed capture
  // ==========================================================================
  // Two row buffers of five beats. Row setup holds eight credits, so a row
  // buffer is always free again before the beats of the row after next arrive.
  logic [2:0]  write_beat;
  logic        write_row;
  logic        read_row;
  logic [1:0]  row_full;
  logic [63:0] row_beat [2][4];
  logic [5:0]  row_sy [2];
  logic [5:0]  sy_clamped;
  logic        load_row;
  logic        row_taken;
  logic [2:0]  credit_count;

  // Magnitude above bit 16, clamped
  assign sy_clamped   = clamp_magnitude(seed_data[31:16], seed_data[15:0] == 16'd0);
  assign row_taken    = advance & load_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= '0;
      write_row  <= 1'b0;
      read_row   <= 1'b0;
      row_full   <= '0;
    end else begin
      assert (test_mode || (!(seed_valid && row_full[write_row]))) else $error("gcu_lane_stepper: seed beat into a full row buffer");
      if (seed_valid) begin
        if (write_beat == LAST_BEAT) begin
          write_beat          <= '0;
          write_row           <= ~write_row;
          row_full[write_row] <= 1'b1;
        end else begin
          write_beat <= write_beat + 3'd1;
        end
      end
      if (row_taken) begin
        read_row           <= ~read_row;
        row_full[read_row] <= 1'b0;
      end
    end
  end

  // Vertical scale
  // Clamped on capture, only six bits are kept.
  always_ff @(posedge clk) begin
    if (seed_valid && write_beat == LAST_BEAT) begin
      row_sy[write_row] <= sy_clamped;
    end
  end

  // Beat storage
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic        beat_enable;
      logic        beat_clk;
      logic [63:0] beat_q;

      assign beat_enable = ~rst_n | (seed_valid & (write_row == 1'(r)) & (write_beat == 3'(b)));

      gcu_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_enable),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= seed_data;
      end

      assign row_beat[r][b] = beat_q;
    end
  end

  // Credit return, one pulse per freed beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      seed_credit  <= 1'b0;
    end else begin
      seed_credit  <= (credit_count != 3'd0);
      credit_count <= credit_count + (row_taken ? ROW_BEATS : 3'd0) - ((credit_count != 3'd0) ? 3'd1 : 3'd0);
    end
  end

  // ==========================================================================
  // Forward differencer
  // ==========================================================================
  logic [31:0] u_d0;
  logic [31:0] u_d1;
  logic [31:0] u_d2;
  logic [31:0] u_d3;
  logic [31:0] v_d0;
  logic [31:0] v_d1;
  logic [31:0] v_d2;
  logic [31:0] v_d3;
  logic [5:0]  sy;

  assign load_row = row_full[read_row] & (~pixel_valid | (pixel_index == LAST_PIXEL));
  assign busy     = pixel_valid | row_full[read_row];

  // Difference registers
  // The lookup clock ticks only in cycles where the front pipeline advances,
  // so these registers need no hold path.
  always_ff @(posedge lookup_clk) begin
    if (load_row) begin
      {u_d1, u_d0} <= row_beat[read_row][0];
      {u_d3, u_d2} <= row_beat[read_row][1];
      {v_d1, v_d0} <= row_beat[read_row][2];
      {v_d3, v_d2} <= row_beat[read_row][3];
      sy           <= row_sy[read_row];
    end else begin
      u_d0 <= u_d0 + u_d1;
      u_d1 <= u_d1 + u_d2;
      u_d2 <= u_d2 + u_d3;
      v_d0 <= v_d0 + v_d1;
      v_d1 <= v_d1 + v_d2;
      v_d2 <= v_d2 + v_d3;
    end
  end

  // Pixel counter
  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_index <= '0;
    end else begin
      assert (test_mode || (advance)) else $error("gcu_lane_stepper: lookup clock without advance");
      if (load_row) begin
        pixel_valid <= 1'b1;
        pixel_index <= '0;
      end else if (pixel_valid && pixel_index != LAST_PIXEL) begin
        pixel_index <= pixel_index + 3'd1;
      end else begin
        pixel_valid <= 1'b0;
      end
    end
  end

  // Pixel outputs
  // Magnitude above bit 18, clamped
  assign pixel_u      = u_d0[31:16];
  assign pixel_v      = v_d0[31:16];
  assign pixel_sx     = clamp_magnitude({{2{u_d1[31]}}, u_d1[31:18]}, u_d1[17:0] == 18'd0);
  assign pixel_sy     = sy;

endmodule
