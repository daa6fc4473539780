// ----------------------------------------------------------------------------
// gcu_tb_host.sv
// Register port host and handshake checks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gcu_tb_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  // The register side learns of a core reset through a two-flop synchronizer,
  // so reg_ack may stay high until the third edge after rst_n falls.
  localparam int CORE_RESET_GRACE = 3;
  localparam int ACK_TIMEOUT      = 400;

  // Inputs change this long after the edge that decided them
  localparam realtime DRIVE_DELAY = 1.0;

  int       failures    = 0;
  realtime  finish_time = -1.0;

  // Set by the test sequence while scan_en is high, when the port's flops
  // may shift and no handshake rule holds
  bit       suspended   = 1'b0;

  // --------------------------------------------------------------------------
  // Handshake monitor state
  // --------------------------------------------------------------------------
  logic     ack_before           = 1'b0;
  logic     core_before          = 1'b0;
  logic     reset_in_access      = 1'b0;
  logic     raised_in_core_reset = 1'b0;
  int       core_reset_edges     = 0;
  int       reg_reset_edges      = 0;
  int       ready_edges          = 0;
  int       ack_rises            = 0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'd0;
    reg_wdata = 32'd0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL host: %s (time %0t)", message, $realtime);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Register port reset
  // --------------------------------------------------------------------------
  // The host belongs to the register domain, so its request drops with the reset.
  always @(negedge reg_rst_n)
    reg_req = 1'b0;

  // --------------------------------------------------------------------------
  // Four-phase access
  // --------------------------------------------------------------------------
  // Returns completed = 0 when a register port reset cut the access before
  // reg_ack was seen.
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int waited;

    completed = 1'b0;
    rdata     = 32'd0;

    // Request phase starts on an edge with the port out of reset and reg_ack low
    if (finish_time != $realtime || !reg_rst_n)
      @(posedge reg_clk);
    finish_time = -1.0;
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_we       = we;
    reg_addr     = addr;
    reg_wdata    = wdata;
    reg_req      = 1'b1;
    raised_in_core_reset = !rst_n;

    // Wait for reg_ack
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (reg_ack)
        break;
      if (rst_n && ready_edges > 8)
        waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for %s of address 0x%04h", we ? "write" : "read", addr));
    end
    rdata     = reg_rdata;
    completed = 1'b1;
    #(DRIVE_DELAY);
    reg_req   = 1'b0;

    // Wait for reg_ack to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (!reg_ack)
        break;
      if (!we && reg_rdata != rdata)
        fail($sformatf("reg_rdata of address 0x%04h changed from 0x%08h to 0x%08h while reg_ack was high",
                       addr, rdata, reg_rdata));
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stuck high after access to address 0x%04h", addr));
    end
    finish_time = $realtime;
  endtask

  // Write during a scan shift: the request is held for a bounded time and
  // whatever the port answers is not checked.
  task automatic shift_write(input logic [15:0] addr, input logic [31:0] data, input int limit,
                             output bit acknowledged);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < limit);
    acknowledged = reg_ack;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < limit);
  endtask

  // Request lowered after held edges with reg_ack still low, then the next
  // access raised gap edges later. The ports cannot tell whose reg_ack
  // answers the next access, so the caller checks its effect or its data.
  task automatic withdrawn_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                                  input int held, input int gap,
                                  input logic next_we, input logic [15:0] next_addr,
                                  input logic [31:0] next_wdata, output logic [31:0] next_rdata);
    int    rises;
    bit    completed;
    string what;

    what = $sformatf("%s of address 0x%04h withdrawn at edge %0d", we ? "write" : "read", addr, held);

    // Withdrawn request
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    rises = ack_rises;
    #(DRIVE_DELAY);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    repeat (held)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    if (reg_ack)
      fail($sformatf("%s: reg_ack already high, so no access was in flight", what));
    reg_req = 1'b0;

    // Gap with the request low
    repeat (gap) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail($sformatf("%s: reg_ack high with the request low", what));
    end
    finish_time = $realtime;

    // Next access
    access(next_we, next_addr, next_wdata, next_rdata, completed);
    if (!completed)
      fail($sformatf("%s: next access cut by a register port reset", what));

    // No late reg_ack
    repeat (8)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    if (ack_rises - rises != 1)
      fail($sformatf("%s: %0d reg_ack pulses for the %s of address 0x%04h raised %0d edges later, expected exactly 1",
                     what, ack_rises - rises, next_we ? "write" : "read", next_addr, gap));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    access(1'b1, addr, data, unused, completed);
    if (!completed)
      fail($sformatf("write of address 0x%04h cut by a register port reset", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit completed;
    access(1'b0, addr, 32'd0, data, completed);
    if (!completed)
      fail($sformatf("read of address 0x%04h cut by a register port reset", addr));
  endtask

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------
  always @(posedge reg_clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    reg_reset_edges  <= reg_rst_n ? 0 : reg_reset_edges + 1;
    ready_edges      <= (rst_n && reg_rst_n) ? ready_edges + 1 : 0;

    if (!suspended) begin
      if (reg_ack && core_reset_edges >= CORE_RESET_GRACE)
        fail("reg_ack high while the core is in reset");
      if (reg_ack && reg_reset_edges >= 1)
        fail("reg_ack high while the register port is in reset");
      if (reg_ack && !ack_before && !reg_req)
        fail("reg_ack rose with no request");
      if (reg_ack && raised_in_core_reset && !(rst_n && core_before))
        fail("reg_ack for a request raised in core reset before the reset ended");
      if (!reg_ack && ack_before && reg_req && !reset_in_access)
        fail("reg_ack fell while the request was still high");
    end

    if (!reg_req)
      reset_in_access <= 1'b0;
    else if (!rst_n || !reg_rst_n)
      reset_in_access <= 1'b1;
    if (reg_ack && !ack_before)
      ack_rises <= ack_rises + 1;
    ack_before  <= reg_ack;
    core_before <= rst_n;
  end

endmodule
