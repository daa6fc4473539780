// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam realtime PERIOD      = 40.0;
  localparam realtime REG_OFFSET  = 10.0;
  localparam int      CHAINS      = 20;
  localparam int      MARGIN      = 160;
  localparam int      MIN_COMPARE = 64;
  localparam int      MAX_CYCLES  = 8192;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = 20'd0;

  logic         tile_req_valid;
  logic [2:0]   tile_req_id;
  logic [15:0]  tile_req_tile;
  logic         pix_valid;
  logic         pix_last;
  logic [119:0] pix_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever begin
      #(PERIOD / 2.0);
      reg_clk = ~reg_clk;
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
    .fill_valid     (1'b0),
    .fill_id        (3'd0),
    .fill_data      (128'd0),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (1'b0),
    .tile_req_id    (tile_req_id),
    .tile_req_tile  (tile_req_tile),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b0),
    .pix_last       (pix_last),
    .pix_data       (pix_data),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------
  // One line a chain: chain, clock (0 clk, 1 reg_clk, 2 none), length in
  // flip-flops (-1 where the trace broke), inversion
  int chain_clock    [CHAINS];
  int chain_length   [CHAINS];
  int chain_inverted [CHAINS];
  int shift_cycles;
  int failures = 0;

  // Chains shifted in this run. The others are held at zero, so that their
  // flip-flops settle and add no activity.
  bit [CHAINS-1:0] active;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL scan_shift: %s", message);
  endfunction

  task automatic read_chains(input string path);
    int    handle;
    int    chain;
    int    clock;
    int    length;
    int    inverted;
    string header;

    for (int c = 0; c < CHAINS; c++)
      chain_length[c] = -2;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the chain table %s", path));
      $finish;
    end
    void'($fgets(header, handle));
    while ($fscanf(handle, "%d %d %d %d", chain, clock, length, inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        fail($sformatf("chain table line for chain %0d", chain));
        continue;
      end
      chain_clock[chain]    = clock;
      chain_length[chain]   = length;
      chain_inverted[chain] = inverted;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++)
      if (chain_length[c] == -2) begin
        fail($sformatf("chain %0d missing from %s", c, path));
        $finish;
      end
  endtask

  // --------------------------------------------------------------------------
  // Patterns and what comes out
  // --------------------------------------------------------------------------
  bit   pattern [CHAINS][MAX_CYCLES];
  logic seen    [CHAINS][MAX_CYCLES];

  // A separate xorshift stream for each chain, so that crossed chains show up
  task automatic make_patterns();
    bit [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int t = 0; t < MAX_CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][t] = state[0];
      end
    end
  endtask

  // Each domain drives and samples its chains at its falling edge. A sample
  // taken before rising edge t holds the bit shifted in before edge t - length.
  bit shifting = 1'b0;
  int shifted [2];

  task automatic shift(input int domain);
    for (int t = 0; t < shift_cycles; t++) begin
      if (domain == 1)
        @(negedge reg_clk);
      else
        @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        if (active[c] && (chain_clock[c] == 1) == (domain == 1)) begin
          seen[c][t] = scan_out[c];
          scan_in[c] = pattern[c][t];
        end
      shifted[domain] = t + 1;
    end
  endtask

  initial begin
    wait (shifting);
    shift(0);
  end

  initial begin
    wait (shifting);
    shift(1);
  end

  // --------------------------------------------------------------------------
  // Length of a chain from its output
  // --------------------------------------------------------------------------
  function automatic bit delivers(input int c, input int length);
    if (length < 1 || shift_cycles - length < MIN_COMPARE)
      return 1'b0;
    for (int t = length; t < shift_cycles; t++)
      if (seen[c][t] !== (pattern[c][t - length] ^ chain_inverted[c][0]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int measure(input int c);
    if (delivers(c, chain_length[c]))
      return chain_length[c];
    for (int length = 1; length <= shift_cycles - MIN_COMPARE; length++)
      if (delivers(c, length))
        return length;
    return -1;
  endfunction

  task automatic review();
    int    measured;
    int    unknown;
    int    ones;
    string clock_name;

    for (int c = 0; c < CHAINS; c++) begin
      if (!active[c])
        continue;
      measured   = measure(c);
      clock_name = chain_clock[c] == 1 ? "reg_clk" : "clk";
      if (measured < 0) begin
        unknown = 0;
        ones    = 0;
        for (int t = shift_cycles - MIN_COMPARE; t < shift_cycles; t++) begin
          if ($isunknown(seen[c][t]))
            unknown++;
          else if (seen[c][t])
            ones++;
        end
        $display("chain %2d  %-7s  measured none  netlist %0d", c, clock_name, chain_length[c]);
        fail($sformatf("chain %0d: pattern not delivered in %0d shifts (last %0d bits: %0d unknown, %0d ones, %0d zeros)",
                       c, shift_cycles, MIN_COMPARE, unknown, ones, MIN_COMPARE - unknown - ones));
      end else begin
        $display("chain %2d  %-7s  measured %0d  netlist %0d", c, clock_name, measured, chain_length[c]);
        if (measured != chain_length[c])
          fail($sformatf("chain %0d: measured %0d flip-flops, netlist %0d", c, measured, chain_length[c]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  string chains_path;
  int    longest;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path))
      chains_path = "build/scan_shift/chains.txt";
    if (!$value$plusargs("shift=%h", active))
      active = '1;
    read_chains(chains_path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (active[c] && chain_length[c] > longest)
        longest = chain_length[c];
    shift_cycles = longest + MARGIN;
    if (shift_cycles > MAX_CYCLES) begin
      fail($sformatf("%0d shifts needed, the testbench holds %0d", shift_cycles, MAX_CYCLES));
      $finish;
    end
    make_patterns();

    // Shift mode is entered with both resets asserted, and the resets are
    // released before shifting. In test mode they reach every flip-flop
    // straight from the ports, so an asserted reset would clear the chains.
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("shifting %0d bits into chains %05h", shift_cycles, active);
    shifting = 1'b1;
    wait (shifted[0] == shift_cycles && shifted[1] == shift_cycles);
    review();
    if (failures == 0)
      $display("PASS scan_shift: chains %05h deliver the pattern at their netlist length", active);
    $finish;
  end

endmodule
