// ============================================================================
// four_state_tb.sv
// Unknown values on the top outputs, idle and in one stripe
// ============================================================================
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_PERIOD    = 7.14;
  localparam realtime REG_PERIOD    = 40.0;
  localparam int      IDLE_CYCLES   = 400;
  localparam int      ACK_TIMEOUT   = 200;
  localparam int      STRIPE_LIMIT  = 20000;
  localparam int      BUSY_POLLS    = 50;
  localparam int      FILL_DELAY    = 8;
  localparam int      TILE_BEATS    = 16;
  localparam int      QUEUE_DEPTH   = 8;
  localparam int      REGS_MAX      = 64;
  localparam realtime TIME_LIMIT    = 400000.0;

  // Register writes of the short_a case, read at run time
  localparam string   CASE_REGS     = "tests/cases/short_a/regs.hex";

  localparam logic [15:0] ADDR_CONTROL  = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
  localparam logic [15:0] ADDR_STRIPE_H = 16'h0007;
  localparam logic [15:0] ADDR_BEATS    = 16'h0008;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic         fill_valid     = 1'b0;
  logic [2:0]   fill_id        = 3'd0;
  logic [127:0] fill_data      = 128'd0;
  logic         tile_req_ready = 1'b1;
  logic         pix_ready      = 1'b1;
  logic         reg_req        = 1'b0;
  logic         reg_we         = 1'b0;
  logic [15:0]  reg_addr       = 16'd0;
  logic [31:0]  reg_wdata      = 32'd0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [19:0]  scan_in        = 20'd0;

  logic         tile_req_valid;
  logic [2:0]   tile_req_id;
  logic [15:0]  tile_req_tile;
  logic         pix_valid;
  logic         pix_last;
  logic [119:0] pix_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  // Bad inputs, to see the check fail
  bit           skip_reset;
  bit           bad_fill;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  cancale_gcu dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_id    (tile_req_id),
    .tile_req_tile  (tile_req_tile),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_last       (pix_last),
    .pix_data       (pix_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 8;

  bit    checking = 1'b0;
  int    checks   = 0;
  int    unknowns = 0;
  int    count [OUTPUTS];
  string names [OUTPUTS] = '{"tile_req_valid", "pix_valid", "pix_last", "reg_ack", "scan_out",
                             "tile_req_id/tile", "pix_data", "reg_rdata"};

  task automatic unknown(input int index, input logic [127:0] value);
    if (count[index] == 0)
      $display("UNKNOWN %s = 0x%0h, first at %0.3f ns", names[index], value, $realtime);
    count[index]++;
    unknowns++;
  endtask

  // Checked at both edges of both clocks, before each edge and after it settles.
  // Each output is tested on its own, because Icarus 13 gave $isunknown of a
  // concatenation as 1 for some fully known values.
  always @(clk or reg_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(tile_req_valid))
        unknown(0, tile_req_valid);
      if ($isunknown(pix_valid))
        unknown(1, pix_valid);
      if ($isunknown(pix_last))
        unknown(2, pix_last);
      if ($isunknown(reg_ack))
        unknown(3, reg_ack);
      if ($isunknown(scan_out))
        unknown(4, scan_out);
      if (tile_req_valid === 1'b1 && ($isunknown(tile_req_id) || $isunknown(tile_req_tile)))
        unknown(5, {tile_req_id, tile_req_tile});
      if (pix_valid === 1'b1 && $isunknown(pix_data))
        unknown(6, pix_data);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown(7, reg_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Traffic counts
  // --------------------------------------------------------------------------
  bit     started        = 1'b0;
  int     cycles         = 0;
  int     idle_requests  = 0;
  int     idle_beats     = 0;
  int     requests       = 0;
  int     fill_beats     = 0;
  int     pixel_beats    = 0;
  int     last_beats     = 0;
  int     acks           = 0;

  always @(posedge clk) begin
    if (checking && !started) begin
      if (tile_req_valid === 1'b1)
        idle_requests++;
      if (pix_valid === 1'b1)
        idle_beats++;
    end
    if (started && last_beats == 0)
      cycles++;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      pixel_beats++;
      if (pix_last === 1'b1)
        last_beats++;
    end
  end

  always @(posedge reg_clk) begin
    if (checking && reg_ack === 1'b1)
      acks++;
  end

  // --------------------------------------------------------------------------
  // Tile cache assertion on unknown operands
  // --------------------------------------------------------------------------
  // At every clk edge the lane's tile cache asserts that no footprint tile
  // hits two slots, on the hits of whatever its extent register holds. After
  // START that register also loads from the empty head, whose vertical scale
  // is read from a row_sy entry not yet written, so the hits are unknown and
  // Icarus reports the assertion as failed. The same expression is judged
  // here: a definite double hit fails the run, and the unknown samples are
  // counted for the script to match against the simulator's reports.
  int hits_unknown = 0;
  int hits_double  = 0;

  function automatic void judge_hits(input logic reset_n, input logic [63:0] hits);
    logic [15:0] tile_hits;
    logic        single;
    if (reset_n === 1'b0)
      return;
    for (int t = 0; t < 4; t++) begin
      tile_hits = hits[16*t +: 16];
      single    = ((tile_hits & (tile_hits - 16'd1)) == 16'd0);
      if (single === 1'b0)
        hits_double++;
      else if (single !== 1'b1)
        hits_unknown++;
    end
  endfunction

  always @(posedge clk) begin
    judge_hits(dut.u_lane0.u_tile_cache.rst_n, dut.u_lane0.u_tile_cache.compare_hits);
    judge_hits(dut.u_lane1.u_tile_cache.rst_n, dut.u_lane1.u_tile_cache.compare_hits);
    judge_hits(dut.u_lane2.u_tile_cache.rst_n, dut.u_lane2.u_tile_cache.compare_hits);
    judge_hits(dut.u_lane3.u_tile_cache.rst_n, dut.u_lane3.u_tile_cache.compare_hits);
  end

  // --------------------------------------------------------------------------
  // Pixel sink
  // --------------------------------------------------------------------------
  // Low one cycle in four, so that beats are also held against a stall
  int sink_phase = 0;

  always @(posedge clk) begin
    sink_phase <= (sink_phase + 1) % 4;
    pix_ready  <= (sink_phase != 2);
  end

  // --------------------------------------------------------------------------
  // Fill responder
  // --------------------------------------------------------------------------
  logic [2:0]  queue_id    [QUEUE_DEPTH];
  logic [15:0] queue_tile  [QUEUE_DEPTH];
  int          queue_cycle [QUEUE_DEPTH];
  int          queue_head  = 0;
  int          queue_count = 0;
  int          beat_index  = 0;
  int          clk_count   = 0;
  bit          overflow    = 1'b0;

  // Texel word {2'b0, R, G, B} from the texel's column and row
  function automatic logic [31:0] texel(int x, int y);
    return {2'b00, 10'(x), 10'(y), 10'(x ^ y)};
  endfunction

  function automatic logic [127:0] tile_beat(logic [15:0] tile, int beat);
    int x;
    int y;
    x = 16 * int'(tile[6:0]) + 2 * (beat % 8);
    y = 4 * int'(tile[15:7]) + 2 * (beat / 8);
    return {texel(x + 1, y + 1), texel(x, y + 1), texel(x + 1, y), texel(x, y)};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid  <= 1'b0;
      fill_id     <= 3'd0;
      fill_data   <= 128'd0;
      queue_head  = 0;
      queue_count = 0;
      beat_index  = 0;
    end else begin
      clk_count++;

      // Beats of the oldest request, back to back
      if (queue_count > 0 && clk_count >= queue_cycle[queue_head] + FILL_DELAY) begin
        fill_valid <= 1'b1;
        fill_id    <= queue_id[queue_head];
        fill_data  <= bad_fill ? 'x : tile_beat(queue_tile[queue_head], beat_index);
        fill_beats++;
        beat_index++;
        if (beat_index == TILE_BEATS) begin
          beat_index  = 0;
          queue_head  = (queue_head + 1) % QUEUE_DEPTH;
          queue_count--;
        end
      end else begin
        fill_valid <= 1'b0;
        fill_data  <= 128'd0;
      end

      // Accepted requests
      if (tile_req_valid === 1'b1 && tile_req_ready === 1'b1) begin
        if (queue_count == QUEUE_DEPTH) begin
          overflow = 1'b1;
        end else begin
          queue_id[(queue_head + queue_count) % QUEUE_DEPTH]    = tile_req_id;
          queue_tile[(queue_head + queue_count) % QUEUE_DEPTH]  = tile_req_tile;
          queue_cycle[(queue_head + queue_count) % QUEUE_DEPTH] = clk_count;
          queue_count++;
        end
        requests++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register host
  // --------------------------------------------------------------------------
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int    waited;
    string what;

    what = $sformatf("read of address 0x%04h", addr);
    if (we)
      what = $sformatf("write of address 0x%04h", addr);

    @(posedge reg_clk);
    #1.0;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      if (waited == ACK_TIMEOUT)
        finish({"no reg_ack for the ", what});
      @(posedge reg_clk);
      waited++;
    end
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0) begin
      if (waited == ACK_TIMEOUT)
        finish({"reg_ack stuck high after the ", what});
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  logic [31:0] status      = 32'd0;
  logic [31:0] beats_read  = 32'd0;
  int          writes      = 0;
  int          stripe_h    = 0;

  // Ends between clk edges, so that both assertion counts hold the same edges
  task automatic finish(input string failure);
    @(negedge clk);
    $display("four_state checks %0d, unknowns %0d, idle requests %0d, idle beats %0d, acks %0d, writes %0d",
             checks, unknowns, idle_requests, idle_beats, acks, writes);
    $display("four_state stripe %0d cycles, %0d requests, %0d fill beats, %0d pixel beats (%0d pixels), BEATS %0d, STATUS 0x%08h",
             cycles, requests, fill_beats, pixel_beats, 4 * pixel_beats, beats_read, status);
    $display("four_state tile cache hits: %0d unknown, %0d double", hits_unknown, hits_double);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (count[i] > 0)
        $display("unknown %-16s %0d of %0d samples", names[i], count[i], checks);
    end
    if (failure != "")
      $display("FAIL four_state: %s", failure);
    if (unknowns > 0)
      $display("FAIL four_state: %0d unknown output samples", unknowns);
    if (hits_double > 0)
      $display("FAIL four_state: %0d samples with a footprint tile in two slots", hits_double);
    if (failure == "" && unknowns == 0 && hits_double == 0)
      $display("PASS four_state: stripe of %0d cycles from the START request to pix_last, %0d tile requests answered with %0d fill beats, %0d pixels, %0d samples",
               cycles, requests, fill_beats, 4 * pixel_beats, checks);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [47:0] case_regs [REGS_MAX];
  int          case_writes = 0;
  logic [31:0] unused;
  string       line;
  int          fd;
  int          waited;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    bad_fill   = $test$plusargs("bad_fill");

    // Case writes, one {address, data} a line
    fd = $fopen(CASE_REGS, "r");
    if (fd == 0)
      finish({"cannot open ", CASE_REGS});
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//" || line == "\n")
        continue;
      if (case_writes == REGS_MAX || $sscanf(line, "%h", case_regs[case_writes]) != 1)
        finish($sformatf("%s: line not read: %s", CASE_REGS, line));
      case_writes++;
    end
    $fclose(fd);

    // Resets, asserted with every input driven
    #1.0;
    if (!skip_reset) begin
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (20) @(posedge clk);
    checking = 1'b1;
    #1.0;
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;

    // Idle, then one STATUS read
    repeat (IDLE_CYCLES) @(posedge clk);
    access(1'b0, ADDR_STATUS, 32'd0, status);
    repeat (100) @(posedge clk);
    if (idle_requests > 0 || idle_beats > 0)
      finish("tile_req_valid or pix_valid high with no stripe started");

    // Stripe settings and patch words
    for (int i = 0; i < case_writes; i++) begin
      access(1'b1, case_regs[i][47:32], case_regs[i][31:0], unused);
      if (case_regs[i][47:32] == ADDR_STRIPE_H)
        stripe_h = int'(case_regs[i][10:0]);
      writes++;
    end
    if (writes == 0 || stripe_h == 0)
      finish({CASE_REGS, " holds no STRIPE_H write"});

    // Stripe
    started = 1'b1;
    access(1'b1, ADDR_CONTROL, 32'd1, unused);
    while (last_beats == 0 && cycles < STRIPE_LIMIT)
      @(posedge clk);
    if (last_beats == 0)
      finish($sformatf("no pix_last within %0d cycles of START (%0d pixel beats)", STRIPE_LIMIT, pixel_beats));

    // BUSY falls once every request has been answered
    waited = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, status);
      waited++;
    end while (status[0] !== 1'b0 && waited < BUSY_POLLS);
    access(1'b0, ADDR_BEATS, 32'd0, beats_read);
    repeat (100) @(posedge clk);

    if (status[0] !== 1'b0)
      finish($sformatf("BUSY still high %0d reads after pix_last", BUSY_POLLS));
    if (overflow)
      finish($sformatf("more than %0d tile requests outstanding", QUEUE_DEPTH));
    if (pixel_beats != 8 * stripe_h || last_beats != 1)
      finish($sformatf("%0d pixel beats and %0d with pix_last, STRIPE_H %0d needs %0d and 1",
                       pixel_beats, last_beats, stripe_h, 8 * stripe_h));
    finish("");
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    finish($sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
  end

endmodule
