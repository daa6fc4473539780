// ============================================================================
// gcu_tile_cache.sv
// Slot replica, pixel queue, read check and lane banks
// ============================================================================
module gcu_tile_cache
  import gcu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [11:0]   frame_w,
  input  logic [11:0]   frame_h,
  // Slot map updates
  input  logic          map_valid,
  input  logic [1:0]    map_op,
  input  logic [3:0]    map_slot,
  input  logic [15:0]   map_tile,
  // Fills
  input  logic          fill_valid,
  input  logic [3:0]    fill_slot,
  input  logic [3:0]    fill_beat,
  input  logic [127:0]  fill_data,
  // Misses and pins
  output logic          miss_valid,
  output logic          miss_demand,
  output logic [15:0]   miss_tile,
  input  logic          miss_credit,
  output logic [15:0]   miss_busy,
  // Lookahead pixel
  input  logic          look_valid,
  input  logic          look_outside,
  input  logic [15:0]   look_start_x,
  input  logic [15:0]   look_start_y,
  input  logic [5:0]    look_sx,
  input  logic [5:0]    look_sy,
  input  logic [2:0]    look_index,
  input  logic [6:0]    look_col_first,
  input  logic [6:0]    look_col_last,
  input  logic [8:0]    look_row_first,
  input  logic [8:0]    look_row_last,
  input  logic [3:0]    look_tile_mask,
  output logic          queue_full,
  // Read-side geometry
  output logic          geometry_load,
  output logic          geometry_border,
  output logic [4:0]    geometry_x0,
  output logic [2:0]    geometry_y0,
  output logic [1:0]    geometry_span_x,
  output logic [1:0]    geometry_span_y,
  output logic [3:0]    geometry_in_x,
  output logic [3:0]    geometry_in_y,
  output logic          geometry_col_parity,
  output logic          geometry_row_parity,
  output logic [4:0]    geometry_cover_first_x,
  output logic [4:0]    geometry_cover_last_x,
  output logic [4:0]    geometry_cover_first_y,
  output logic [4:0]    geometry_cover_last_y,
  output logic [12:0]   geometry_recip_x,
  output logic [12:0]   geometry_recip_y,
  // Read check
  output logic          read_go,
  output logic [15:0]   read_slots,
  output logic [15:0]   read_busy,
  input  logic          walk_ready,
  input  logic [15:0]   walk_busy,
  input  logic          out_space,
  // Banks
  input  logic [3:0]    bank_read_enable,
  input  logic [31:0]   bank_read_addr,
  output logic [127:0]  bank_read_data
);

  localparam int HINT_MEMORY = 2;
  localparam int SY_ROWS     = QUEUE_DEPTH / 8 + 1;

  function automatic logic [3:0] encode_slot(input logic [15:0] hit);
    logic [3:0] slot;
    slot = '0;
    for (int s = 0; s < 16; s++) begin
      if (hit[s]) begin
        slot = slot | 4'(s);
      end
    end
    return slot;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] request);
    if (request[0]) begin
      return 2'd0;
    end else if (request[1]) begin
      return 2'd1;
    end else if (request[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // ==========================================================================
  // Slot replica
  // ==========================================================================
  logic [15:0]  mapped;
  logic [15:0]  readable;
  logic [255:0] slot_tiles;
  logic [15:0]  map_clear;
  logic [15:0]  map_update;
  logic [15:0]  mapped_now;
  logic [15:0]  wake_set;
  logic [15:0]  pinned_now;
  logic         wake_valid [FILL_WAKE-1];
  logic [3:0]   wake_slot [FILL_WAKE-1];

  // Compares see this cycle's update: a slot it unmaps misses, and a slot
  // it maps matches the new tile. Every mapping is so seen for at least one
  // cycle even when an UNMAP of the slot follows at once, which the single
  // demand miss per absent tile relies on.
  always_comb begin
    map_clear  = '0;
    map_update = '0;
    if (map_valid && map_op == MAP_UNMAP) begin
      map_clear[map_slot] = 1'b1;
    end
    if (map_valid && map_op == MAP_FLUSH) begin
      map_clear = '1;
    end
    if (map_valid && (map_op == MAP_PEND || map_op == MAP_MAP)) begin
      map_update[map_slot] = 1'b1;
    end
  end

  assign mapped_now = mapped & ~map_clear;

  always_comb begin
    wake_set = '0;
    if (wake_valid[FILL_WAKE-2]) begin
      wake_set[wake_slot[FILL_WAKE-2]] = 1'b1;
    end
  end

  // Map operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped   <= '0;
      readable <= '0;
    end else begin
      readable <= readable | wake_set;
      if (map_valid) begin
        assert (test_mode || (!(map_op == MAP_PEND && pinned_now[map_slot]))) else $error("gcu_tile_cache: PEND for pinned slot %0d (pins %h)", map_slot, pinned_now);
        assert (test_mode || (!(map_op == MAP_PEND && wake_set[map_slot]))) else $error("gcu_tile_cache: PEND while the slot wakes");
        case (map_op)
          MAP_PEND: begin
            mapped[map_slot]   <= 1'b1;
            readable[map_slot] <= 1'b0;
          end
          MAP_MAP: begin
            mapped[map_slot] <= 1'b1;
          end
          MAP_UNMAP: begin
            mapped[map_slot] <= 1'b0;
          end
          default: begin
            mapped   <= '0;
            readable <= '0;
          end
        endcase
      end
    end
  end

  // Slot tiles, each clocked only when its slot is mapped
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        tile_enable;
    logic        tile_clk;
    logic [15:0] tile_q;

    assign tile_enable = ~rst_n | map_update[s];

    gcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (tile_enable),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_q <= map_tile;
    end

    assign slot_tiles[16*s +: 16] = tile_q;
  end

  // ==========================================================================
  // Fill path
  // ==========================================================================
  logic         write_enable;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  // Bank write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      assert (test_mode || (!(fill_valid && !(mapped[fill_slot] && !readable[fill_slot])))) else $error("gcu_tile_cache: fill beat for a slot that is not pending");
      write_enable <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {fill_slot, fill_beat};
    write_data <= fill_data;
  end

  // Readable wake
  // Beat 15 of a slot is seen at the fill input register in cycle c. The
  // bank write register holds it in c+1 and the SRAM writes it on the edge
  // that ends c+1. With a FILL_WAKE of 2 the flag is set on that same edge,
  // so every read check that sees it comes after the write. The first read
  // of the slot then reaches the bank three cycles after the write (read
  // check, walk, bank address register).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FILL_WAKE - 1; i++) begin
        wake_valid[i] <= 1'b0;
        wake_slot[i]  <= '0;
      end
    end else begin
      wake_valid[0] <= fill_valid & (fill_beat == 4'd15);
      wake_slot[0]  <= fill_slot;
      for (int i = 1; i < FILL_WAKE - 1; i++) begin
        wake_valid[i] <= wake_valid[i-1];
        wake_slot[i]  <= wake_slot[i-1];
      end
    end
  end

  // Banks
  for (genvar n = 0; n < 4; n++) begin : g_bank
    gcu_sram_2p u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (bank_read_enable[n]),
      .read_addr    (bank_read_addr[8*n +: 8]),
      .read_data    (bank_read_data[32*n +: 32]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[32*n +: 32])
    );
  end

  // ==========================================================================
  // Lookahead hints
  // ==========================================================================
  logic [63:0] look_hits;
  logic [3:0]  look_found;
  logic [3:0]  remembered;
  logic [3:0]  hint_need;
  logic [15:0] hint_tile;
  logic        hint_send;
  logic [15:0] hint_memory [HINT_MEMORY];
  logic [HINT_MEMORY-1:0] hint_memory_valid;
  logic [15:0] look_tiles [4];

  gcu_tile_match u_look_match (
    .mapped      (mapped_now),
    .slot_tiles  (slot_tiles),
    .update_slot (map_update),
    .update_tile (map_tile),
    .col_first   (look_col_first),
    .col_last    (look_col_last),
    .row_first   (look_row_first),
    .row_last    (look_row_last),
    .hits        (look_hits)
  );

  assign look_tiles[0] = {look_row_first, look_col_first};
  assign look_tiles[1] = {look_row_first, look_col_last};
  assign look_tiles[2] = {look_row_last, look_col_first};
  assign look_tiles[3] = {look_row_last, look_col_last};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      look_found[t] = |look_hits[16*t +: 16];
      remembered[t] = 1'b0;
      for (int h = 0; h < HINT_MEMORY; h++) begin
        remembered[t] = remembered[t] | (hint_memory_valid[h] & (hint_memory[h] == look_tiles[t]));
      end
    end
  end

  assign hint_need = {4{look_valid}} & look_tile_mask & ~look_found & ~remembered;
  assign hint_tile = look_tiles[lowest(hint_need)];

  // Recently hinted tiles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hint_memory_valid <= '0;
    end else if (map_valid && map_op == MAP_FLUSH) begin
      hint_memory_valid <= '0;
    end else if (hint_send) begin
      hint_memory_valid <= {hint_memory_valid[HINT_MEMORY-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (hint_send) begin
      hint_memory[0] <= hint_tile;
      for (int h = 1; h < HINT_MEMORY; h++) begin
        hint_memory[h] <= hint_memory[h-1];
      end
    end
  end

  // ==========================================================================
  // Pixel queue
  // ==========================================================================
  // An entry holds the box starts and the horizontal scale (0 marks a wholly
  // outside pixel). The vertical scale is the same for the eight pixels of a
  // lane row, so it is kept once per row. A full queue can hold parts of nine
  // rows.
  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_empty;
  logic [37:0]           queue_head;
  logic [2:0]            push_index;
  logic [2:0]            pop_index;
  logic [3:0]            sy_write_row;
  logic [3:0]            sy_read_row;
  logic [5:0]            row_sy [SY_ROWS];

  assign queue_push = look_valid & ~queue_full;

  gcu_gated_fifo #(
    .WIDTH (38),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({look_start_x, look_start_y, look_outside ? 6'd0 : look_sx}),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // Row pointers of the vertical scale table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index   <= '0;
      pop_index    <= '0;
      sy_write_row <= '0;
      sy_read_row  <= '0;
    end else begin
      if (queue_push) begin
        assert (test_mode || (push_index == look_index)) else $error("gcu_tile_cache: lane row with a pixel missing");
        push_index <= push_index + 3'd1;
        if (look_index == 3'd7) begin
          sy_write_row <= (sy_write_row == 4'(SY_ROWS - 1)) ? 4'd0 : sy_write_row + 4'd1;
        end
      end
      if (queue_pop) begin
        pop_index <= pop_index + 3'd1;
        if (pop_index == 3'd7) begin
          sy_read_row <= (sy_read_row == 4'(SY_ROWS - 1)) ? 4'd0 : sy_read_row + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      row_sy[sy_write_row] <= look_sy;
    end
  end

  // ==========================================================================
  // Queue head and extent
  // ==========================================================================
  logic        head_valid;
  logic [15:0] head_start_x;
  logic [15:0] head_start_y;
  logic [5:0]  head_sx;
  logic [5:0]  head_sy;
  logic        head_accept;
  logic        spare_valid;
  logic [15:0] spare_start_x;
  logic [15:0] spare_start_y;
  logic [5:0]  spare_sx;
  logic [5:0]  spare_sy;
  logic        head_border;
  logic        head_outside_x;
  logic        head_outside_y;
  logic [6:0]  head_col_first;
  logic [6:0]  head_col_last;
  logic [8:0]  head_row_first;
  logic [8:0]  head_row_last;
  logic        head_two_cols;
  logic        head_two_rows;
  logic [1:0]  head_span_x;
  logic [1:0]  head_span_y;
  logic [3:0]  head_in_x;
  logic [3:0]  head_in_y;
  logic [4:0]  head_cover_first_x;
  logic [4:0]  head_cover_last_x;
  logic [4:0]  head_cover_first_y;
  logic [4:0]  head_cover_last_y;
  logic [12:0] head_recip_x;
  logic [12:0] head_recip_y;

  logic        extent_valid;
  logic        extent_accept;
  logic [6:0]  extent_col_first;
  logic [6:0]  extent_col_last;
  logic [8:0]  extent_row_first;
  logic [8:0]  extent_row_last;
  logic [3:0]  extent_tile_mask;

  logic        check_valid;
  logic        check_accept;

  assign check_accept  = ~check_valid | read_go;
  assign extent_accept = ~extent_valid | check_accept;
  assign head_accept   = ~head_valid | extent_accept;

  // Queue head with a spare register
  // The pop depends on registers only, which keeps the start of the walk
  // out of the queue pointer paths. A pixel popped while the head register
  // stalls waits in the spare register.
  assign queue_pop = ~queue_empty & ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_accept) begin
      head_valid  <= spare_valid | queue_pop;
      spare_valid <= 1'b0;
    end else if (queue_pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !head_accept) begin
      {spare_start_x, spare_start_y, spare_sx} <= queue_head;
      spare_sy                                 <= row_sy[sy_read_row];
    end
    if (head_accept) begin
      if (spare_valid) begin
        head_start_x <= spare_start_x;
        head_start_y <= spare_start_y;
        head_sx      <= spare_sx;
        head_sy      <= spare_sy;
      end else begin
        {head_start_x, head_start_y, head_sx} <= queue_head;
        head_sy                               <= row_sy[sy_read_row];
      end
    end
  end

  assign head_border = (head_sx == 6'd0);

  gcu_footprint_axis #(
    .TILE_SHIFT (4),
    .TILE_BITS  (7)
  ) u_head_x (
    .start      ({head_start_x[15], head_start_x}),
    .scale      (head_sx),
    .limit      (frame_w),
    .outside    (head_outside_x),
    .tile_first (head_col_first),
    .tile_last  (head_col_last),
    .two_tiles  (head_two_cols)
  );

  gcu_footprint_axis #(
    .TILE_SHIFT (2),
    .TILE_BITS  (9)
  ) u_head_y (
    .start      ({head_start_y[15], head_start_y}),
    .scale      (head_sy),
    .limit      (frame_h),
    .outside    (head_outside_y),
    .tile_first (head_row_first),
    .tile_last  (head_row_last),
    .two_tiles  (head_two_rows)
  );

  gcu_footprint_cover u_cover_x (
    .start       ({head_start_x[15], head_start_x}),
    .scale       (head_sx),
    .limit       (frame_w),
    .span        (head_span_x),
    .in_frame    (head_in_x),
    .cover_first (head_cover_first_x),
    .cover_last  (head_cover_last_x),
    .recip       (head_recip_x)
  );

  gcu_footprint_cover u_cover_y (
    .start       ({head_start_y[15], head_start_y}),
    .scale       (head_sy),
    .limit       (frame_h),
    .span        (head_span_y),
    .in_frame    (head_in_y),
    .cover_first (head_cover_first_y),
    .cover_last  (head_cover_last_y),
    .recip       (head_recip_y)
  );

  // Extent register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
    end else if (extent_accept) begin
      assert (test_mode || (!(head_valid && !head_border && (head_outside_x || head_outside_y)))) else $error("gcu_tile_cache: queued pixel outside the frame");
      assert (test_mode || (!(head_valid && !head_border && (head_two_cols != (head_col_first != head_col_last) || head_two_rows != (head_row_first != head_row_last))))) else $error("gcu_tile_cache: tile count disagrees with the tiles");
      extent_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (extent_accept) begin
      extent_col_first       <= head_col_first;
      extent_col_last        <= head_col_last;
      extent_row_first       <= head_row_first;
      extent_row_last        <= head_row_last;
      extent_tile_mask       <= head_border ? 4'b0000 : {head_two_rows & head_two_cols, head_two_rows, head_two_cols, 1'b1};
      geometry_border        <= head_border;
      geometry_x0            <= head_start_x[8:4];
      geometry_y0            <= head_start_y[6:4];
      geometry_span_x        <= head_span_x;
      geometry_span_y        <= head_span_y;
      geometry_in_x          <= head_in_x;
      geometry_in_y          <= head_in_y;
      geometry_col_parity    <= head_col_first[0];
      geometry_row_parity    <= head_row_first[0];
      geometry_cover_first_x <= head_cover_first_x;
      geometry_cover_last_x  <= head_cover_last_x;
      geometry_cover_first_y <= head_cover_first_y;
      geometry_cover_last_y  <= head_cover_last_y;
      geometry_recip_x       <= head_recip_x;
      geometry_recip_y       <= head_recip_y;
    end
  end

  assign geometry_load = check_accept;

  // ==========================================================================
  // Read check
  // ==========================================================================
  // The compare serves the checked pixel while it has tiles to pin, and
  // otherwise the pixel behind it, whose hits are kept only if it enters the
  // check this cycle. The choice comes from registers so that the start of
  // the walk is not in front of the compare. The compare sees this cycle's
  // map update, and a tile found is pinned at the next edge together with
  // its miss_busy bit.
  logic [6:0]  check_col_first;
  logic [6:0]  check_col_last;
  logic [8:0]  check_row_first;
  logic [8:0]  check_row_last;
  logic [3:0]  check_tile_mask;
  logic [3:0]  check_pinned;
  logic [3:0]  check_demanded;
  logic [15:0] check_slots;
  logic [15:0] check_busy;
  logic        check_needs;
  logic        hits_kept;
  logic [6:0]  compare_col_first;
  logic [6:0]  compare_col_last;
  logic [8:0]  compare_row_first;
  logic [8:0]  compare_row_last;
  logic [3:0]  compare_mask;
  logic [63:0] compare_hits;
  logic [3:0]  found;
  logic [15:0] new_pins;
  logic [3:0]  found_slot [4];
  logic [15:0] check_tiles [4];
  logic [3:0]  demand_need;
  logic [1:0]  demand_index;
  logic        demand_send;
  logic [2:0]  miss_credits;
  logic        credit_free;

  assign check_needs       = check_valid & (check_pinned != check_tile_mask);
  assign compare_col_first = check_needs ? check_col_first : extent_col_first;
  assign compare_col_last  = check_needs ? check_col_last : extent_col_last;
  assign compare_row_first = check_needs ? check_row_first : extent_row_first;
  assign compare_row_last  = check_needs ? check_row_last : extent_row_last;
  assign compare_mask      = check_needs ? (check_tile_mask & ~check_pinned) : (extent_valid ? extent_tile_mask : 4'b0000);
  assign hits_kept         = check_needs | check_accept;

  gcu_tile_match u_read_match (
    .mapped      (mapped_now),
    .slot_tiles  (slot_tiles),
    .update_slot (map_update),
    .update_tile (map_tile),
    .col_first   (compare_col_first),
    .col_last    (compare_col_last),
    .row_first   (compare_row_first),
    .row_last    (compare_row_last),
    .hits        (compare_hits)
  );

  always_comb begin
    new_pins = '0;
    for (int t = 0; t < 4; t++) begin
      logic [15:0] hit;
      hit           = compare_hits[16*t +: 16] & {16{compare_mask[t] & hits_kept}};
      found[t]      = |hit;
      found_slot[t] = encode_slot(compare_hits[16*t +: 16]);
      new_pins      = new_pins | hit;
    end
  end

  // Start the walk once every tile is pinned and readable and the output
  // path has a place for the pixel
  assign read_go = check_valid & (check_pinned == check_tile_mask) & ((check_busy & ~readable) == 16'd0) & out_space & walk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid    <= 1'b0;
      check_pinned   <= '0;
      check_busy     <= '0;
      check_demanded <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        assert (test_mode || ((compare_hits[16*t +: 16] & (compare_hits[16*t +: 16] - 16'd1)) == 16'd0)) else $error("gcu_tile_cache: tile mapped in two slots");
      end
      if (check_accept) begin
        check_valid    <= extent_valid;
        check_pinned   <= found;
        check_busy     <= new_pins;
        check_demanded <= '0;
      end else if (check_valid) begin
        check_pinned <= check_pinned | found;
        check_busy   <= check_busy | new_pins;
        if (demand_send) begin
          check_demanded[demand_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_accept) begin
      check_col_first <= extent_col_first;
      check_col_last  <= extent_col_last;
      check_row_first <= extent_row_first;
      check_row_last  <= extent_row_last;
      check_tile_mask <= extent_tile_mask;
    end
    for (int t = 0; t < 4; t++) begin
      if (check_accept || !check_pinned[t]) begin
        check_slots[4*t +: 4] <= found_slot[t];
      end
    end
  end

  assign read_slots = check_slots;
  assign read_busy  = check_busy;
  assign pinned_now = check_busy | walk_busy;

  // ==========================================================================
  // Misses
  // ==========================================================================
  assign check_tiles[0] = {check_row_first, check_col_first};
  assign check_tiles[1] = {check_row_first, check_col_last};
  assign check_tiles[2] = {check_row_last, check_col_first};
  assign check_tiles[3] = {check_row_last, check_col_last};

  // One demand miss per absent tile of the checked pixel
  assign demand_need  = {4{check_valid}} & check_tile_mask & ~check_pinned & ~check_demanded;
  assign demand_index = lowest(demand_need);
  assign credit_free  = (miss_credits != 3'd0);
  assign demand_send  = (demand_need != 4'b0000) & credit_free;
  assign hint_send    = (hint_need != 4'b0000) & credit_free & ~demand_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_credits <= 3'(MISS_FIFO_DEPTH);
      miss_valid   <= 1'b0;
      miss_demand  <= 1'b0;
      miss_tile    <= '0;
      miss_busy    <= '0;
    end else begin
      assert (test_mode || (!(miss_credit && miss_credits == 3'(MISS_FIFO_DEPTH) && !(demand_send || hint_send)))) else $error("gcu_tile_cache: miss credit above the arbiter FIFO depth");
      miss_credits <= miss_credits - 3'(demand_send | hint_send) + 3'(miss_credit);
      miss_valid   <= demand_send | hint_send;
      miss_demand  <= demand_send;
      if (demand_send) begin
        miss_tile <= check_tiles[demand_index];
      end else if (hint_send) begin
        miss_tile <= hint_tile;
      end
      miss_busy <= check_busy | new_pins | walk_busy;
    end
  end

  // Reads only of pinned, readable slots; miss_busy still holds the pins of
  // the quad in the bank address register
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      assert (test_mode || (!(rst_n && bank_read_enable[n] && !(miss_busy[bank_read_addr[8*n+4 +: 4]] && readable[bank_read_addr[8*n+4 +: 4]])))) else $error("gcu_tile_cache: bank read of a slot that is not pinned and readable");
    end
  end

endmodule
