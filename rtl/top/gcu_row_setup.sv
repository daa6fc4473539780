// ============================================================================
// gcu_row_setup.sv
// Patch forward differencing and lane row seeds
// ============================================================================
module gcu_row_setup
  import gcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [2:0]       patch_col,
  input  logic [2:0]       patch_row,
  input  logic [5:0]       x_offset,
  input  logic [10:0]      y_offset,
  input  logic [10:0]      patch_h,
  input  logic [10:0]      stripe_h,

  // Patch store
  output logic             store_hold,
  output logic             store_read,
  output logic [7:0]       store_addr,
  input  logic [3:0][47:0] store_data,

  // Lane seeds, credit based
  output logic [3:0]       seed_valid,
  output logic [3:0][63:0] seed_data,
  input  logic [3:0]       seed_credit,

  output logic             idle
);

  localparam int SEED_LSB    = 8;
  localparam int SEED_MSB    = SEED_LSB + SEED_BITS - 1;
  localparam int SW          = SEED_MSB + 1;

  // Carries only move up, so bits SW to INTERNAL_BITS - 1 of the words reach
  // no seed, and the rings and the table keep SW bits
  localparam int W           = SW;
  localparam int CREDIT_BITS = $clog2(SEED_FIFO_DEPTH + 1);
  localparam int CHOOSE_BITS = 31;

  // Each coordinate keeps two rings of eight words, one for the even and one
  // for the odd y terms. Position 2*i + m holds N[i][2*m] in the even ring and
  // N[i][2*m+1] in the odd ring, so a row step passes both rings once through
  // two adders (8 cycles).
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_FIRST,
    SETUP_SWAP,
    SETUP_PEND,
    SETUP_WAIT,
    SETUP_ROW,
    SETUP_DRAIN
  } setup_state_t;

  // The next patch is loaded into a table of its own and moved to its X
  // offset (and at START to its Y offset) while the rings still send rows
  typedef enum logic [1:0] {
    NEXT_IDLE,
    NEXT_LOAD,
    NEXT_JUMP,
    NEXT_READY
  } next_state_t;

  typedef enum logic [2:0] {
    JUMP_CLEAR,
    JUMP_BITS,
    JUMP_SUM,
    JUMP_WRITE,
    JUMP_MOVE
  } jump_phase_t;

  setup_state_t            state;
  logic [2:0]              count;
  logic [10:0]             rows_left;
  logic [10:0]             row_in_patch;
  logic                    patch_end;
  logic                    last_row;
  logic                    swap_due;
  logic                    swap_end;
  logic                    row_go;
  logic                    pass_end;
  logic                    shift_ring;
  logic                    seed_clock_on;
  logic                    clk_seed;

  // Coordinate rings, [coordinate][parity][position]
  logic [W-1:0]            ring [2][2][8];
  logic [W-1:0]            tail [2][2];
  logic [W-1:0]            step_sum [2][2];

  // Next patch table, [coordinate][position], position 4*i + j
  next_state_t             next_state;
  logic [3:0]              next_count;
  logic [2:0]              next_index;
  logic                    next_ready;
  logic                    next_needed;
  logic                    next_y;
  logic [11:0]             patch_rows;
  logic [W-1:0]            table_word [2][16];
  logic [2:0]              load_index;
  logic                    table_load;
  logic                    table_pair;
  logic                    table_turn;
  logic                    table_write;
  logic                    clk_table;
  logic                    clk_result;

  // Offset jumps
  jump_phase_t             jump_phase;
  logic                    jump_run;
  logic                    jump_y;
  logic [1:0]              jump_line;
  logic [3:0]              jump_pair;
  logic [3:0]              jump_pair_next;
  logic [3:0]              jump_turns;
  logic [5:0]              jump_digit;
  logic [5:0]              digit_next;
  logic                    clk_jump;
  logic [W-1:0]            jump_sum [2][3];
  logic [W-1:0]            jump_carry [2][3];
  logic [W-1:0]            jump_result [2][3];

  // Binomial coefficients C(n,1..3) and their lengths for the X and Y spans
  logic [4:0]              choose_step;
  logic                    choose_pass;
  logic [1:0]              choose_valid;
  logic [CHOOSE_BITS-1:0]  choose [2][3];
  logic [4:0]              choose_bits [2];

  // Seed engine
  logic                    seed_active;
  logic [3:0]              seed_step;
  logic                    prologue_0;
  logic                    prologue_1;
  logic                    phase_a;
  logic                    phase_b;
  logic [1:0]              engine_lane;
  logic                    seed_ready;
  logic [SW-1:0]           s [2][4];
  logic [SW-1:0]           d1 [2];
  logic [SW-1:0]           d2 [2];
  logic [SW-1:0]           g [2];
  logic [SW-1:0]           t [4];
  logic [SW-1:0]           sum_x [2];
  logic [SW-1:0]           sum_y [2];
  logic [SW-1:0]           sum_z [2];
  logic [SW-1:0]           sum_t0;
  logic [SW-1:0]           sum_t1;

  // Beats
  logic [63:0]             live_beat;
  logic [63:0]             v_low_hold;
  logic [63:0]             v_high_hold;
  logic [SEED_BITS-1:0]    scale_hold [2];
  logic [3:0]              live_due;
  logic [1:0]              trail [4];
  logic [3:0]              due;
  logic [3:0]              beat_sent;

  // Credits, one per beat
  logic                        advance;
  logic [3:0]                  credit_in;
  logic [3:0]                  credit_empty;
  logic [3:0][CREDIT_BITS-1:0] credits;

  // --------------------------------------------------------------------------
  // Row sequencer
  // --------------------------------------------------------------------------
  // A patch's last row goes out without waiting for the next patch. The
  // rings then wait in SETUP_PEND until the next patch is ready, and the
  // table takes the place of the row step (SETUP_SWAP, 8 cycles).
  assign pass_end   = (count == 3'd7);
  assign seed_ready = ~seed_active | (seed_step == 4'd10);
  assign swap_due   = patch_end & ~last_row;
  assign row_go     = (state == SETUP_WAIT) & (rows_left != '0) & seed_ready & advance;
  assign swap_end   = (state == SETUP_SWAP) & pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SETUP_IDLE;
      count        <= '0;
      rows_left    <= '0;
      row_in_patch <= '0;
      patch_end    <= 1'b0;
      last_row     <= 1'b0;
    end else begin
      count     <= count + 1'b1;
      patch_end <= ({1'b0, row_in_patch} + 12'd1 >= {1'b0, patch_h});
      last_row  <= (rows_left == 11'd1);
      case (state)
        SETUP_IDLE: begin
          count <= '0;
          if (start) begin
            state        <= SETUP_FIRST;
            rows_left    <= stripe_h;
            row_in_patch <= y_offset;
          end
        end
        SETUP_FIRST: begin
          count <= '0;
          if (next_ready) begin
            state <= SETUP_SWAP;
          end
        end
        SETUP_WAIT: begin
          count <= '0;
          if (rows_left == '0) begin
            state <= SETUP_DRAIN;
          end else if (row_go) begin
            rows_left <= rows_left - 1'b1;
            if (last_row) begin
              state <= SETUP_DRAIN;
            end else if (patch_end) begin
              row_in_patch <= '0;
              if (next_ready) begin
                state <= SETUP_SWAP;
              end else begin
                state <= SETUP_PEND;
              end
            end else begin
              state        <= SETUP_ROW;
              count        <= 3'd1;
              row_in_patch <= row_in_patch + 1'b1;
            end
          end
        end
        SETUP_PEND: begin
          count <= '0;
          if (next_ready) begin
            state <= SETUP_SWAP;
          end
        end
        SETUP_SWAP,
        SETUP_ROW: begin
          if (pass_end) begin
            count <= '0;
            state <= SETUP_WAIT;
          end
        end
        default: begin
          count <= '0;
          if (!seed_active && due == '0 && next_state == NEXT_IDLE) begin
            state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = (state == SETUP_IDLE);

  // --------------------------------------------------------------------------
  // Coordinate rings
  // --------------------------------------------------------------------------
  // The row step's first cycle is the row_go cycle. A swap starts in the cycle
  // after row_go, so the rings do not shift at a row_go that ends a patch.
  assign shift_ring = (state == SETUP_SWAP) | (state == SETUP_ROW) | (row_go & ~swap_due);

  // Row step on old values: even word += odd word, odd word += next even
  // word except for j = 3
  for (genvar c = 0; c < 2; c++) begin : g_step
    assign step_sum[c][0] = ring[c][0][0] + ring[c][1][0];
    assign step_sum[c][1] = ring[c][1][0] + ((count[0] == 1'b0) ? ring[c][0][1] : '0);
  end

  // Swap: table positions 0 and 1 hold N[i][2m] and N[i][2m+1] of ring word
  // 2i + m in swap cycle 2i + m
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 2; p++) begin
        tail[c][p] = (state == SETUP_SWAP) ? table_word[c][p] : step_sum[c][p];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_ring
    logic         ring_clk;
    logic [W-1:0] words [2][8];

    gcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift_ring | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 7; k++) begin
          words[p][k] <= words[p][k+1];
        end
        words[p][7] <= tail[c][p];
      end
    end

    for (genvar p = 0; p < 2; p++) begin : g_parity
      for (genvar k = 0; k < 8; k++) begin : g_word
        assign ring[c][p][k] = words[p][k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next patch sequencer
  // --------------------------------------------------------------------------
  // Rows of the patch just swapped in, and whether the stripe goes on past
  // them. With Y_OFFSET at or past PATCH_H the first patch counts as one row,
  // so the stripe cannot wait for a patch that is never prepared.
  assign patch_rows  = (row_in_patch >= patch_h) ? 12'd1 : ({1'b0, patch_h} - {1'b0, row_in_patch});
  assign next_needed = ({1'b0, rows_left} > patch_rows);
  assign next_ready  = (next_state == NEXT_READY);
  assign jump_run    = (next_state == NEXT_JUMP) & choose_valid[jump_y];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state  <= NEXT_IDLE;
      next_count  <= '0;
      next_index  <= '0;
      next_y      <= 1'b0;
      jump_phase  <= JUMP_CLEAR;
      jump_y      <= 1'b0;
      jump_line   <= '0;
      jump_pair   <= '0;
      jump_turns  <= '0;
    end else begin
      case (next_state)
        NEXT_IDLE: begin
          next_count <= '0;
          if (start && state == SETUP_IDLE) begin
            next_state <= NEXT_LOAD;
            next_index <= patch_row;
            next_y     <= (y_offset != '0);
          end
        end
        NEXT_LOAD: begin
          next_count  <= next_count + 1'b1;
          jump_phase  <= JUMP_CLEAR;
          jump_line   <= '0;
          if (next_count == 4'd9) begin
            next_count <= '0;
            if (x_offset != '0) begin
              next_state <= NEXT_JUMP;
              jump_y     <= 1'b0;
            end else if (next_y) begin
              next_state <= NEXT_JUMP;
              jump_y     <= 1'b1;
            end else begin
              next_state <= NEXT_READY;
            end
          end
        end
        NEXT_JUMP: begin
          if (jump_run) begin
            case (jump_phase)
              JUMP_CLEAR: begin
                jump_phase <= JUMP_BITS;
                jump_pair  <= jump_pair_next;
              end
              JUMP_BITS: begin
                jump_pair <= jump_pair_next;
                if (jump_pair == '0) begin
                  jump_phase <= JUMP_SUM;
                end
              end
              JUMP_SUM: begin
                jump_phase <= JUMP_WRITE;
              end
              JUMP_WRITE: begin
                // Next line: 4 positions along j, 1 along i, and 13 after
                // the last X line so the table is back in order
                jump_phase <= JUMP_MOVE;
                jump_turns <= jump_y ? 4'd3 : ((jump_line == 2'd3) ? 4'd12 : 4'd0);
              end
              default: begin
                jump_turns <= jump_turns - 1'b1;
                if (jump_turns == '0) begin
                  jump_phase <= JUMP_CLEAR;
                  jump_line  <= jump_line + 1'b1;
                  if (jump_line == 2'd3) begin
                    if (!jump_y && next_y) begin
                      jump_y <= 1'b1;
                    end else begin
                      next_state <= NEXT_READY;
                      next_y     <= 1'b0;
                    end
                  end
                end
              end
            endcase
          end
        end
        default: begin
          if (swap_end) begin
            if (next_needed) begin
              next_state <= NEXT_LOAD;
              next_index <= next_index + 1'b1;
            end else begin
              next_state <= NEXT_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Patch reads: one per coefficient row i, two cycles apart
  assign store_hold = (next_state == NEXT_LOAD);
  assign store_read = (next_state == NEXT_LOAD) & (next_count[0] == 1'b0) & (next_count < 4'd8);
  assign store_addr = {next_index, patch_col, next_count[2:1]};

  // --------------------------------------------------------------------------
  // Next patch table
  // --------------------------------------------------------------------------
  // Each coordinate's 16 words turn as one ring: two positions a cycle while
  // the patch is loaded and while it is swapped into the rings, one position
  // a cycle between the lines of a jump.
  function automatic logic [W-1:0] coefficient(input logic [23:0] field, input logic [2:0] order);
    logic [W-1:0] value;
    value = {{(W-24){field[23]}}, field};
    case (order)
      3'd0:    return value << 16;
      3'd1:    return value << 12;
      3'd2:    return value << 8;
      3'd3:    return value << 4;
      default: return value;
    endcase
  endfunction

  // Read i arrives in cycles 2i + 2 (SRAMs 0 and 1, j = 0 and 1) and 2i + 3
  // (SRAMs 2 and 3)
  assign load_index  = 3'(next_count - 4'd2);
  assign table_load  = (next_state == NEXT_LOAD) & (next_count >= 4'd2);
  assign table_pair  = table_load | (state == SETUP_SWAP);
  assign table_turn  = jump_run & (jump_phase == JUMP_MOVE);
  assign table_write = jump_run & (jump_phase == JUMP_WRITE);

  // Positions 0, 1, 2, 4 and 8 take jump results and have a gate of their own
  gcu_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (table_pair | table_turn | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_table)
  );

  gcu_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (table_pair | table_turn | table_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  for (genvar c = 0; c < 2; c++) begin : g_table
    logic [W-1:0] load_word [2];
    logic [W-1:0] feed [16];

    for (genvar p = 0; p < 2; p++) begin : g_load
      logic [1:0]  sram;
      logic [2:0]  order;
      logic [47:0] store_word;

      assign sram          = {load_index[0], 1'b0} + 2'(p);
      assign order         = {1'b0, load_index[2:1]} + {1'b0, sram};
      assign store_word    = store_data[sram];
      assign load_word[p]  = coefficient(store_word[24*c +: 24], order);
    end

    for (genvar q = 0; q < 16; q++) begin : g_position
      localparam bit RESULT = (q == 0) || (q == 1) || (q == 2) || (q == 4) || (q == 8);
      localparam int TARGET = (q < 4) ? q : q / 4;

      if (q >= 14) begin : g_tail
        assign feed[q] = table_pair ? (table_load ? load_word[q-14] : table_word[c][q-14])
                                    : table_word[c][(q+1) % 16];
      end else begin : g_body
        assign feed[q] = table_pair ? table_word[c][q+2] : table_word[c][q+1];
      end

      logic [W-1:0] word;

      assign table_word[c][q] = word;

      if (RESULT) begin : g_result
        logic hit;

        assign hit = (q == 0) | (jump_y == (q < 4));

        always_ff @(posedge clk_result) begin
          if (table_pair || table_turn) begin
            word <= feed[q];
          end else if (hit) begin
            word <= jump_result[c][TARGET];
          end
        end
      end else begin : g_plain
        always_ff @(posedge clk_table) begin
          word <= feed[q];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offset jumps
  // --------------------------------------------------------------------------
  // n X shifts of 32 columns, or n row steps, in one pass: along each line
  // w[t] += C(n,1) w[t+1] + C(n,2) w[t+2] + C(n,3) w[t+3], with n = 32 X_OFFSET
  // along i or n = Y_OFFSET along j, mod 2^40 as the repeated steps. The
  // three sums of a line are formed MSB first, two bits of the coefficients
  // a cycle, for u and v together, and kept in carry-save form until
  // JUMP_SUM adds them to the line's own word. A line lies at positions 0,
  // 4, 8 and 12 along i and at 0 to 3 along j.
  function automatic logic [1:0] coefficient_pair(input logic [CHOOSE_BITS-1:0] value,
                                                  input logic [3:0] pair);
    logic [CHOOSE_BITS:0] padded;
    padded = {1'b0, value};
    return padded[2*pair +: 2];
  endfunction

  assign jump_pair_next = (jump_phase == JUMP_CLEAR) ? 4'((choose_bits[jump_y] - 5'd1) >> 1)
                                                     : (jump_pair - 4'd1);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      digit_next[2*k +: 2] = coefficient_pair(choose[jump_y][k], jump_pair_next);
    end
  end

  gcu_clock_gate u_gate_jump (
    .clk       (clk),
    .enable    (jump_run | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_jump)
  );

  always_ff @(posedge clk_jump) begin
    jump_digit <= digit_next;
  end

  // 3:2 compressor, carries dropped at bit W as in the mod 2^40 sum
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b,
                                              input logic [W-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [W-1:0] multiple(input logic digit, input logic [W-1:0] value);
    return digit ? value : '0;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_jump
    logic [W-1:0] line [4];
    logic [W-1:0] term [3][6];
    logic [W-1:0] next_sum [3];
    logic [W-1:0] next_carry [3];

    assign line[0] = table_word[c][0];
    for (genvar a = 1; a < 4; a++) begin : g_line
      assign line[a] = jump_y ? table_word[c][a] : table_word[c][4*a];
    end

    // Partial products, pair k of C(n, k + 1) times line target + k + 1
    always_comb begin
      for (int target = 0; target < 3; target++) begin
        for (int k = 0; k < 3; k++) begin
          term[target][2*k]     = '0;
          term[target][2*k + 1] = '0;
          if (target + k < 3) begin
            term[target][2*k]     = multiple(jump_digit[2*k], line[target + k + 1]);
            term[target][2*k + 1] = multiple(jump_digit[2*k + 1], line[target + k + 1] << 1);
          end
        end
      end
    end

    // Compressor trees: eight, six and four rows to two
    always_comb begin
      logic [2*W-1:0] level [6];

      level[0] = compress(jump_sum[c][0] << 2, jump_carry[c][0] << 2, term[0][0]);
      level[1] = compress(term[0][1], term[0][2], term[0][3]);
      level[2] = compress(level[0][2*W-1:W], level[0][W-1:0], level[1][2*W-1:W]);
      level[3] = compress(level[1][W-1:0], term[0][4], term[0][5]);
      level[4] = compress(level[2][2*W-1:W], level[2][W-1:0], level[3][2*W-1:W]);
      level[5] = compress(level[4][2*W-1:W], level[4][W-1:0], level[3][W-1:0]);
      next_sum[0]   = level[5][2*W-1:W];
      next_carry[0] = level[5][W-1:0];

      level[0] = compress(jump_sum[c][1] << 2, jump_carry[c][1] << 2, term[1][0]);
      level[1] = compress(term[1][1], term[1][2], term[1][3]);
      level[2] = compress(level[0][2*W-1:W], level[0][W-1:0], level[1][2*W-1:W]);
      level[3] = compress(level[2][2*W-1:W], level[2][W-1:0], level[1][W-1:0]);
      next_sum[1]   = level[3][2*W-1:W];
      next_carry[1] = level[3][W-1:0];

      level[0] = compress(jump_sum[c][2] << 2, jump_carry[c][2] << 2, term[2][0]);
      level[1] = compress(level[0][2*W-1:W], level[0][W-1:0], term[2][1]);
      next_sum[2]   = level[1][2*W-1:W];
      next_carry[2] = level[1][W-1:0];
    end

    for (genvar k = 0; k < 3; k++) begin : g_target
      logic [2*W-1:0] total;

      assign total             = compress(line[k], jump_sum[c][k], jump_carry[c][k]);
      assign jump_result[c][k] = jump_sum[c][k];

      always_ff @(posedge clk_jump) begin
        case (jump_phase)
          JUMP_BITS: begin
            jump_sum[c][k]   <= next_sum[k];
            jump_carry[c][k] <= next_carry[k];
          end
          JUMP_SUM: begin
            jump_sum[c][k]   <= total[W +: W] + total[W-1:0];
            jump_carry[c][k] <= '0;
          end
          default: begin
            jump_sum[c][k]   <= '0;
            jump_carry[c][k] <= '0;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Binomial coefficients
  // --------------------------------------------------------------------------
  // C(n,2) = n (n - 1) / 2 and C(n,3) = q f / 2, where q = n / 3 and f is the
  // product of the two of n, n - 1, n - 2 that are not the multiple of 3.
  // Shift-and-add products of 11 cycles, for the X span and then the Y span,
  // from START. The first jump waits for them.
  localparam logic [4:0] CHOOSE_TAKE   = 5'd1;
  localparam logic [4:0] CHOOSE_DIVIDE = 5'd2;
  localparam logic [4:0] CHOOSE_SETUP  = 5'd3;
  localparam logic [4:0] CHOOSE_SECOND = 5'd15;
  localparam logic [4:0] CHOOSE_DONE   = 5'd27;
  localparam logic [4:0] CHOOSE_LENGTH = 5'd28;

  logic [10:0] span;
  logic [9:0]  third;
  logic [1:0]  rest;
  logic [9:0]  third_next;
  logic [1:0]  rest_next;
  logic [31:0] product;
  logic [21:0] multiplicand;
  logic [10:0] multiplier;
  logic [21:0] pair;
  logic [21:0] pair_multiplicand;
  logic [10:0] pair_multiplier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_step  <= '0;
      choose_pass  <= 1'b0;
      choose_valid <= '0;
    end else if (start && state == SETUP_IDLE) begin
      choose_step  <= CHOOSE_TAKE;
      choose_pass  <= 1'b0;
      choose_valid <= '0;
    end else if (choose_step != '0) begin
      choose_step <= choose_step + 1'b1;
      if (choose_step == CHOOSE_LENGTH) begin
        choose_valid[choose_pass] <= 1'b1;
        choose_pass               <= 1'b1;
        choose_step               <= choose_pass ? 5'd0 : CHOOSE_TAKE;
      end
    end
  end

  // Long division by 3, MSB first
  always_comb begin
    logic [2:0] partial;
    rest_next  = '0;
    third_next = '0;
    for (int b = 10; b >= 0; b--) begin
      partial = {rest_next, span[b]};
      if (partial >= 3'd3) begin
        partial = partial - 3'd3;
        if (b < 10) begin
          third_next[b] = 1'b1;
        end
      end
      rest_next = partial[1:0];
    end
  end

  always_ff @(posedge clk) begin
    case (choose_step)
      CHOOSE_TAKE: begin
        span <= choose_pass ? y_offset : {x_offset, 5'd0};
      end
      CHOOSE_DIVIDE: begin
        third <= third_next;
        rest  <= rest_next;
      end
      CHOOSE_SETUP: begin
        multiplicand <= 22'(span);
        multiplier   <= span - 11'd1;
        product      <= '0;
        pair         <= '0;
        case (rest)
          2'd0: begin
            pair_multiplicand <= 22'(span - 11'd1);
            pair_multiplier   <= span - 11'd2;
          end
          2'd1: begin
            pair_multiplicand <= 22'(span);
            pair_multiplier   <= span - 11'd2;
          end
          default: begin
            pair_multiplicand <= 22'(span);
            pair_multiplier   <= span - 11'd1;
          end
        endcase
      end
      CHOOSE_SECOND: begin
        choose[choose_pass][1] <= CHOOSE_BITS'(product >> 1);
        multiplicand           <= pair;
        multiplier             <= {1'b0, third};
        product                <= '0;
      end
      CHOOSE_DONE: begin
        choose[choose_pass][0] <= CHOOSE_BITS'(span);
        choose[choose_pass][2] <= CHOOSE_BITS'(product >> 1);
      end
      CHOOSE_LENGTH: begin
        choose_bits[choose_pass] <= '0;
        for (int b = 0; b < CHOOSE_BITS; b++) begin
          if (choose[choose_pass][0][b] | choose[choose_pass][1][b] | choose[choose_pass][2][b]) begin
            choose_bits[choose_pass] <= 5'(b + 1);
          end
        end
      end
      default: begin
        product    <= (product << 1) + (multiplier[10] ? 32'(multiplicand) : '0);
        multiplier <= multiplier << 1;
        if (choose_step < CHOOSE_SECOND) begin
          pair            <= (pair << 1) + (pair_multiplier[10] ? pair_multiplicand : '0);
          pair_multiplier <= pair_multiplier << 1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Seed engine
  // --------------------------------------------------------------------------
  // Step 0 loads S_i = N[i][0] (and T_i = N[i][1] of v), steps 1 and 2 form
  // D1, D2 and G = 4 S2 + 6 S3 of lane 0, and lane k takes steps 3 + 2k and
  // 4 + 2k. Between lanes S takes one E step and the differences follow it:
  // D1 += G, G += 4 S3, D2 += 16 S3. Only bits below SEED_MSB + 1 reach a
  // seed, so the engine is SW bits wide.
  assign prologue_0  = seed_active & (seed_step == 4'd1);
  assign prologue_1  = seed_active & (seed_step == 4'd2);
  assign phase_a     = seed_active & (seed_step >= 4'd3) & seed_step[0];
  assign phase_b     = seed_active & (seed_step >= 4'd4) & ~seed_step[0];
  assign engine_lane = 2'((seed_step - 4'd3) >> 1);

  assign seed_clock_on = row_go | (seed_active & advance);

  gcu_clock_gate u_gate_seed (
    .clk       (clk),
    .enable    (seed_clock_on | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_seed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_active <= 1'b0;
      seed_step   <= '0;
    end else if (row_go) begin
      seed_active <= 1'b1;
      seed_step   <= 4'd1;
    end else if (seed_active && advance) begin
      seed_step <= seed_step + 1'b1;
      if (seed_step == 4'd10) begin
        seed_active <= 1'b0;
      end
    end
  end

  // Three adders per coordinate, shared by step
  for (genvar c = 0; c < 2; c++) begin : g_seed
    always_comb begin
      if (prologue_0) begin
        sum_x[c] = (s[c][1] << 2) + (s[c][2] << 1);
        sum_y[c] = (s[c][2] << 2) + (s[c][3] << 2);
      end else if (prologue_1) begin
        sum_x[c] = (g[c] << 2) + (s[c][3] << 5);
        sum_y[c] = g[c] + (s[c][3] << 1);
      end else if (phase_a) begin
        sum_x[c] = s[c][0] + s[c][1];
        sum_y[c] = s[c][1] + s[c][2];
      end else begin
        sum_x[c] = s[c][2] + s[c][3];
        sum_y[c] = g[c] + (s[c][3] << 2);
      end
      if (phase_b) begin
        sum_z[c] = d2[c] + (s[c][3] << 4);
      end else begin
        sum_z[c] = d1[c] + g[c];
      end
    end

    always_ff @(posedge clk_seed) begin
      if (row_go) begin
        for (int i = 0; i < 4; i++) begin
          s[c][i] <= ring[c][0][2*i][SW-1:0];
        end
      end else if (prologue_0) begin
        d1[c] <= sum_x[c];
        g[c]  <= sum_y[c];
      end else if (prologue_1) begin
        d2[c] <= sum_x[c];
        g[c]  <= sum_y[c];
        d1[c] <= sum_z[c];
      end else if (phase_a) begin
        s[c][0] <= sum_x[c];
        s[c][1] <= sum_y[c];
        d1[c]   <= sum_z[c];
      end else if (phase_b) begin
        s[c][2] <= sum_x[c];
        g[c]    <= sum_y[c];
        d2[c]   <= sum_z[c];
      end
    end
  end

  // Vertical scale: E steps of T, SY = T0
  assign sum_t0 = phase_a ? (t[0] + t[1]) : (t[2] + t[3]);
  assign sum_t1 = t[1] + t[2];

  always_ff @(posedge clk_seed) begin
    if (row_go) begin
      for (int i = 0; i < 4; i++) begin
        t[i] <= ring[1][1][2*i][SW-1:0];
      end
    end else if (phase_a) begin
      t[0] <= sum_t0;
      t[1] <= sum_t1;
    end else if (phase_b) begin
      t[2] <= sum_t0;
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // The engine's own lane takes beat 0 at phase a and beat 1 at phase b from
  // the live words. Beats 2 to 4 follow from holds that are written as the
  // engine moves on, so up to three lanes take a beat in the same cycle.
  assign live_beat = phase_a ? {d1[0][SEED_MSB:SEED_LSB], s[0][0][SEED_MSB:SEED_LSB]}
                             : {s[0][3][SEED_MSB-6:SEED_LSB-6], d2[0][SEED_MSB:SEED_LSB]};

  always_ff @(posedge clk_seed) begin
    if (phase_a) begin
      v_low_hold                  <= {d1[1][SEED_MSB:SEED_LSB], s[1][0][SEED_MSB:SEED_LSB]};
      scale_hold[engine_lane[0]]  <= t[0][SEED_MSB:SEED_LSB];
    end
    if (phase_b) begin
      v_high_hold <= {s[1][3][SEED_MSB-6:SEED_LSB-6], d2[1][SEED_MSB:SEED_LSB]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      live_due[k] = (phase_a | phase_b) & (engine_lane == 2'(k));
      due[k]      = live_due[k] | (trail[k] != 2'd0);
    end
  end

  // The engine stalls when a beat due this cycle has no credit
  assign advance   = ((due & credit_empty) == '0);
  assign beat_sent = due & {4{advance}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        trail[k] <= '0;
      end
    end else if (advance) begin
      for (int k = 0; k < 4; k++) begin
        if (live_due[k] && phase_b) begin
          trail[k] <= 2'd1;
        end else if (trail[k] != 2'd0) begin
          trail[k] <= trail[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= '0;
    end else begin
      seed_valid <= beat_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (beat_sent[k]) begin
        case (trail[k])
          2'd1:    seed_data[k] <= v_low_hold;
          2'd2:    seed_data[k] <= v_high_hold;
          2'd3:    seed_data[k] <= {32'd0, scale_hold[k % 2]};
          default: seed_data[k] <= live_beat;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Seed credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
      for (int k = 0; k < 4; k++) begin
        credits[k] <= CREDIT_BITS'(SEED_FIFO_DEPTH);
      end
    end else begin
      credit_in <= seed_credit;
      for (int k = 0; k < 4; k++) begin
        credits[k] <= credits[k] - CREDIT_BITS'(beat_sent[k]) + CREDIT_BITS'(credit_in[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_empty[k] = (credits[k] == '0);
    end
  end

endmodule
