// ----------------------------------------------------------------------------
// cancale_gcu_tb.sv
// Self-checking top-level testbench of cancale_gcu
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cancale_gcu_tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_CONTROL    = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_FRAME      = 16'h0002;
  localparam logic [15:0] ADDR_BORDER     = 16'h0003;
  localparam logic [15:0] ADDR_PATCH_H    = 16'h0004;
  localparam logic [15:0] ADDR_STRIPE_POS = 16'h0005;
  localparam logic [15:0] ADDR_STRIPE_Y   = 16'h0006;
  localparam logic [15:0] ADDR_STRIPE_H   = 16'h0007;
  localparam logic [15:0] ADDR_BEATS      = 16'h0008;
  localparam logic [15:0] ADDR_PATCH      = 16'h1000;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_RUN_ERR    = 1;
  localparam int STATUS_FILL_ERR   = 2;
  localparam int STATUS_CORE_READY = 3;

  localparam logic [31:0] FRAME_MASK    = 32'h0FFF_0FFF;
  localparam logic [31:0] PATCH_MASK    = 32'h00FF_FFFF;
  localparam logic [31:0] STRIPE_H_MASK = 32'h0000_07FF;

  // --------------------------------------------------------------------------
  // Sink policies (see gcu_tb_sink)
  // --------------------------------------------------------------------------
  localparam int POLICY_ALWAYS = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_STALLS = 2;
  localparam int POLICY_HOLD   = 3;

  localparam int     REGS_MAX  = 4096;
  localparam longint CYCLE_CAP = 4_000_000;
  localparam real    TARGET_PIXELS_PER_CYCLE = 2.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam realtime REG_HALF_PERIOD = 20.0;
  localparam realtime REG_PHASE       = 3.3;

  real    period_ns = 7.14;
  logic   clk       = 1'b0;
  logic   reg_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   reg_rst_n = 1'b1;
  longint cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_PERIOD);
      reg_clk = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design and bench units
  // --------------------------------------------------------------------------
  logic         fill_valid;
  logic [2:0]   fill_id;
  logic [127:0] fill_data;
  logic         tile_req_valid;
  logic         tile_req_ready;
  logic [2:0]   tile_req_id;
  logic [15:0]  tile_req_tile;
  logic         pix_valid;
  logic         pix_ready;
  logic         pix_last;
  logic [119:0] pix_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = 20'd0;
  logic [19:0]  scan_out;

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

  gcu_tb_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_id    (tile_req_id),
    .tile_req_tile  (tile_req_tile),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data)
  );

  gcu_tb_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .fill_valid (fill_valid),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_last   (pix_last),
    .pix_data   (pix_data)
  );

  gcu_tb_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Failures and watchdog
  // --------------------------------------------------------------------------
  int     failures       = 0;
  longint watchdog_limit = 20000;
  string  phase          = "reset";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", phase, message, cycle);
    $finish;
  endfunction

  function automatic void allow(longint cycles);
    watchdog_limit = cycle + cycles;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit || cycle > CYCLE_CAP)
      fail($sformatf("watchdog expired (limit %0d cycles), sink at beat %0d of %0d, memory holds %0d requests",
                     watchdog_limit, u_sink.index, u_sink.beats, u_memory.held_count));
  end

  // A running stripe must move a pixel, a fill beat or a request now and then,
  // unless the sink holds pix_ready low on purpose. Row setup applies the Y
  // offset and the X shift before the first seed, and its cycle count is not
  // specified, so the limit grows with both.
  int idle_cycles    = 0;
  int progress_limit = 5000;

  always @(posedge clk) begin
    if (!u_sink.armed || u_sink.policy == POLICY_HOLD || (pix_valid && pix_ready) || fill_valid
        || (tile_req_valid && tile_req_ready) || u_sink.stall_left > 0)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles > progress_limit)
      fail($sformatf("no pixel, fill beat or request for %0d cycles, sink at beat %0d of %0d, memory holds %0d requests",
                     progress_limit, u_sink.index, u_sink.beats, u_memory.held_count));
  end

  // START arrival window: first clk edge that sees the request high
  logic   req_sampled  = 1'b0;
  longint request_edge = 0;

  always @(posedge clk) begin
    if (reg_req && !req_sampled)
      request_edge <= cycle;
    req_sampled <= reg_req;
  end

  // Register side capture of a request (the first reg_clk edge that sees
  // reg_req high) and the first clk edge after it, where the core's
  // synchronizer takes the request flag in
  logic   req_captured  = 1'b0;
  int     capture_count = 0;
  int     capture_seen  = 0;
  longint capture_edge  = 0;

  always @(posedge reg_clk) begin
    if (reg_req && !req_captured)
      capture_count <= capture_count + 1;
    req_captured <= reg_req;
  end

  always @(posedge clk) begin
    if (capture_count != capture_seen) begin
      capture_edge <= cycle;
      capture_seen <= capture_count;
    end
  end

  // Latest clk edge and period, to place a START at a chosen clk phase
  realtime clk_edge_time   = 0.0;
  realtime clk_edge_period = 0.0;

  always @(posedge clk) begin
    if (clk_edge_time > 0.0)
      clk_edge_period = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  // Cycle count that the first clk edge after time t records
  function automatic longint edge_after(realtime t);
    return cycle + longint'($floor((t - clk_edge_time) / clk_edge_period));
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string       case_name       = "";
  string       stripe_label    = "";
  int          case_frame_w    = 0;
  int          case_frame_h    = 0;
  int          case_stripe_h   = 0;
  int          case_beats      = 0;
  int          case_tiles      = 0;
  int          case_requests_min = 0;
  int          case_requests_max = 0;
  string       case_texture    = "";
  int          case_pixel_beats = 0;
  int          case_reg_count  = 0;
  // Bit 48 marks a line that the file did not fill.
  logic [48:0] case_regs [REGS_MAX];

  function automatic bit is_blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_comment(string line);
    int i;
    i = 0;
    while (i < line.len() && (line[i] == " " || line[i] == "\t"))
      i++;
    if (i < line.len() && line[i] == "#")
      return 1'b1;
    return (i + 1 < line.len() && line[i] == "/" && line[i + 1] == "/");
  endfunction

  task automatic read_info(string path);
    int    fd;
    int    number;
    int    found;
    string line;
    string key;
    string value;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    case_frame_w  = -1;
    case_frame_h  = -1;
    case_stripe_h = -1;
    case_beats    = -1;
    case_tiles    = -1;
    case_texture  = "";
    case_requests_min = -1;
    case_requests_max = -2;
    while ($fgets(line, fd) != 0) begin
      if (is_blank(line) || is_comment(line))
        continue;
      key   = "";
      value = "";
      found = $sscanf(line, "%s %s", key, value);
      if (found != 2)
        fail($sformatf("%s: cannot parse line '%s'", path, line));
      if (key == "texture") begin
        case_texture = value;
        continue;
      end
      // No upper bound is written as none
      if (key == "requests_max" && value == "none") begin
        case_requests_max = -1;
        continue;
      end
      if (key != "frame_w" && key != "frame_h" && key != "stripe_h" && key != "beats" && key != "tiles"
          && key != "requests_min" && key != "requests_max")
        continue;
      if ($sscanf(value, "%d", number) != 1)
        fail($sformatf("%s: value of %s is not a number", path, key));
      case (key)
        "frame_w":  case_frame_w  = number;
        "frame_h":  case_frame_h  = number;
        "stripe_h": case_stripe_h = number;
        "beats":    case_beats    = number;
        "tiles":    case_tiles    = number;
        "requests_min": case_requests_min = number;
        default:    case_requests_max = number;
      endcase
    end
    $fclose(fd);
    if (case_frame_w <= 0 || case_frame_h <= 0 || case_stripe_h <= 0 || case_beats < 0
        || case_tiles < 0 || case_texture == "" || case_requests_min < 0 || case_requests_max < -1)
      fail($sformatf("%s lacks a key (frame_w, frame_h, stripe_h, beats, tiles, texture, requests_min, requests_max)", path));
    if (case_requests_max >= 0 && case_requests_max < case_requests_min)
      fail($sformatf("%s: requests_max %0d below requests_min %0d", path, case_requests_max, case_requests_min));
  endtask

  task automatic read_regs(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(fd);
    for (int i = 0; i < REGS_MAX; i++)
      case_regs[i] = {1'b1, 48'd0};
    $readmemh(path, case_regs);
    case_reg_count = 0;
    while (case_reg_count < REGS_MAX && !case_regs[case_reg_count][48])
      case_reg_count++;
    if (case_reg_count == 0)
      fail($sformatf("%s holds no register write", path));
  endtask

  task automatic load_case(string name);
    string folder;
    folder       = {"tests/cases/", name, "/"};
    case_name    = name;
    stripe_label = name;
    phase        = {"load ", name};
    read_info({folder, "info.txt"});
    read_regs({folder, "regs.hex"});
    case_pixel_beats = u_sink.load({folder, "pixels.hex"}, name);
    if (case_pixel_beats != 8 * case_stripe_h)
      fail($sformatf("%s: pixels.hex holds %0d beats, stripe_h %0d needs %0d",
                     name, case_pixel_beats, case_stripe_h, 8 * case_stripe_h));

    // Case settings agree with info.txt
    for (int i = 0; i < case_reg_count; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = case_regs[i][47:32];
      data = case_regs[i][31:0];
      if (addr == ADDR_FRAME && (data[11:0] != case_frame_w[11:0] || data[27:16] != case_frame_h[11:0]))
        fail($sformatf("%s: FRAME write 0x%08h disagrees with info.txt", name, data));
      if (addr == ADDR_STRIPE_H && data[10:0] != case_stripe_h[10:0])
        fail($sformatf("%s: STRIPE_H write 0x%08h disagrees with info.txt", name, data));
      if (addr == ADDR_CONTROL || addr == ADDR_STATUS)
        fail($sformatf("%s: regs.hex writes address 0x%04h", name, addr));
    end

    // Every setting is written, because the bench assumes no reset value
    for (logic [15:0] addr = ADDR_FRAME; addr <= ADDR_STRIPE_H; addr++)
      if (!case_writes(addr))
        fail($sformatf("%s: regs.hex does not write address 0x%04h", name, addr));
    $display("case %s: frame %0dx%0d, stripe_h %0d, %0d register writes, model tiles %0d, model beats %0d, requests %0d to %s, texture %s",
             name, case_frame_w, case_frame_h, case_stripe_h, case_reg_count, case_tiles, case_beats,
             case_requests_min, (case_requests_max < 0) ? "none" : $sformatf("%0d", case_requests_max), case_texture);
  endtask

  function automatic bit case_writes(logic [15:0] addr);
    for (int i = 0; i < case_reg_count; i++)
      if (case_regs[i][47:32] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [15:0] case_patch_word();
    for (int i = case_reg_count - 1; i >= 0; i--)
      if (case_regs[i][47:32] >= ADDR_PATCH && case_regs[i][33] == 1'b0)
        return case_regs[i][47:32];
    fail($sformatf("%s: regs.hex writes no patch word", case_name));
    return ADDR_PATCH;
  endfunction

  function automatic logic [31:0] case_value(logic [15:0] addr, logic [31:0] absent);
    for (int i = case_reg_count - 1; i >= 0; i--)
      if (case_regs[i][47:32] == addr)
        return case_regs[i][31:0];
    return absent;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // Values the block holds from this bench's own writes, so that a case
  // sends only the writes that change something.
  logic [31:0] written [int];

  // The patch SRAMs keep their contents through either reset.
  function automatic void forget_settings();
    int addresses [$];
    foreach (written[addr])
      if (addr < int'(ADDR_PATCH))
        addresses.push_back(addr);
    foreach (addresses[i])
      written.delete(addresses[i]);
  endfunction

  function automatic logic [31:0] field_mask(logic [15:0] addr);
    if (addr >= ADDR_PATCH && addr < 16'h2000)
      return (addr[1] == 1'b0) ? PATCH_MASK : 32'd0;
    case (addr)
      ADDR_STATUS:     return 32'h0000_000F;
      ADDR_FRAME:      return FRAME_MASK;
      ADDR_BORDER:     return 32'h3FFF_FFFF;
      ADDR_PATCH_H:    return 32'h0000_07FF;
      ADDR_STRIPE_POS: return 32'h0000_3F77;
      ADDR_STRIPE_Y:   return 32'h0000_07FF;
      ADDR_STRIPE_H:   return STRIPE_H_MASK;
      ADDR_BEATS:      return 32'hFFFF_FFFF;
      default:         return 32'd0;
    endcase
  endfunction

  // Bits that are not listed read 0 at every address
  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    u_host.reg_read(addr, data);
    if ((data & ~field_mask(addr)) != 32'd0)
      fail($sformatf("address 0x%04h read 0x%08h, bits outside 0x%08h are not 0",
                     addr, data, field_mask(addr)));
  endtask

  task automatic set_register(logic [15:0] addr, logic [31:0] data);
    u_host.reg_write(addr, data);
    written[int'(addr)] = data;
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: address 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, value, mask));
  endtask

  // Compares all defined bits with what was written
  task automatic expect_held(logic [15:0] addr, logic [31:0] value, string what);
    expect_register(addr, 32'hFFFF_FFFF, value & field_mask(addr), what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_CORE_READY])
      fail($sformatf("STATUS 0x%08h read with CORE_READY low", status));
  endtask

  task automatic expect_status(logic [3:0] value, string what);
    expect_register(ADDR_STATUS, 32'h0000_000F, {28'd0, value}, what);
  endtask

  task automatic program_case();
    int count;
    phase = {"program ", case_name};
    allow(5000 + 100 * case_reg_count);
    count = 0;
    for (int i = 0; i < case_reg_count; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = case_regs[i][47:32];
      data = case_regs[i][31:0];
      if (written.exists(int'(addr)) && written[int'(addr)] == data)
        continue;
      set_register(addr, data);
      count++;
    end
    $display("case %s: %0d register writes sent, %0d already held", case_name, count, case_reg_count - count);
  endtask

  function automatic logic [15:0] patch_address(int sram, int word, int field);
    return ADDR_PATCH + 16'(sram << 10) + 16'(word << 2) + 16'(field);
  endfunction

  // --------------------------------------------------------------------------
  // Stripes
  // --------------------------------------------------------------------------
  longint stripe_start        = 0;
  int     stripe_slowdown     = 1;
  bit     status_errors_allowed = 1'b0;

  function automatic int setup_allowance();
    logic [31:0] pos;
    logic [31:0] y_offset;
    pos      = case_value(ADDR_STRIPE_POS, 32'd0);
    y_offset = case_value(ADDR_STRIPE_Y, 32'd0);
    return 40 * (int'(y_offset[10:0]) + int'(pos[13:8]));
  endfunction

  function automatic longint stripe_allowance();
    return longint'(stripe_slowdown) * (10000 + 6 * case_beats + 12 * case_pixel_beats) + setup_allowance();
  endfunction

  task automatic prepare_stripe();
    phase = {"stripe ", stripe_label};
    u_memory.configure(case_frame_w, case_frame_h, case_texture);
    u_memory.begin_stripe();
    u_sink.arm(case_pixel_beats);
    allow(stripe_allowance());
    progress_limit = 5000 + setup_allowance();
  endtask

  task automatic start_stripe();
    prepare_stripe();
    u_host.reg_write(ADDR_CONTROL, 32'd1);
    stripe_start = request_edge;
  endtask

  // START raised at the reg_clk edge whose request_edge has the given phase
  // of the cycle count modulo 8 and whose capture edge follows lag clk edges
  // later. A negative lag takes the first one found. With the same lag at
  // every start, the core's synchronizer sees the starts at the same phases
  // as request_edge.
  task automatic start_stripe_at_phase(int target, inout int lag);
    realtime reg_period;
    longint  request;
    longint  capture;
    int      waited;

    phase      = {"START placement ", stripe_label};
    reg_period = 2.0 * REG_HALF_PERIOD;
    waited     = 0;
    forever begin
      // The host raises the request just after the next reg_clk edge, and
      // the register side captures it at the edge after that
      @(posedge reg_clk);
      request = edge_after($realtime + reg_period + u_host.DRIVE_DELAY);
      capture = edge_after($realtime + 2.0 * reg_period);
      if (request % 8 == longint'(target) && lag < 0)
        lag = int'(capture - request);
      if (request % 8 == longint'(target) && capture - request == longint'(lag))
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("no reg_clk edge in 400 gives phase %0d with a capture lag of %0d clk edges", target, lag));
    end
    prepare_stripe();
    u_host.reg_write(ADDR_CONTROL, 32'd1);
    stripe_start = request_edge;
    if (request_edge != request || capture_edge != capture)
      fail($sformatf("START request edge %0d and capture edge %0d, placed at %0d and %0d",
                     request_edge, capture_edge, request, capture));
    $display("%s: START request edge %0d (phase %0d of 8), capture edge %0d (phase %0d of 8), %0d reg_clk cycles waited",
             stripe_label, request_edge, request_edge % 8, capture_edge, capture_edge % 8, waited);
  endtask

  task automatic wait_stream();
    while (!u_sink.done)
      @(posedge clk);
  endtask

  task automatic finish_stripe();
    logic [31:0] status;
    logic [31:0] beats;
    int          polls;

    // BUSY falls once the last beat has left
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 50)
        fail($sformatf("BUSY still high %0d reads after the last beat", polls));
    end while (status[STATUS_BUSY]);
    if (!status_errors_allowed && (status[STATUS_RUN_ERR] || status[STATUS_FILL_ERR]))
      fail($sformatf("STATUS 0x%08h shows an error after a clean stripe", status));

    // Memory side
    if (u_memory.held_count != 0)
      fail($sformatf("%0d tile requests still outstanding after the stripe", u_memory.held_count));
    u_host.reg_read(ADDR_BEATS, beats);
    if (beats != u_memory.good_beats)
      fail($sformatf("BEATS reads %0d, the memory sent %0d beats since START", beats, u_memory.good_beats));
    if (u_memory.duplicates != 0)
      fail($sformatf("%0d requests of a tile that was still being filled", u_memory.duplicates));
    if (u_memory.distinct_tiles != case_tiles)
      fail($sformatf("%0d distinct tiles requested, the model needs %0d", u_memory.distinct_tiles, case_tiles));
    if (u_memory.requests < case_requests_min
        || (case_requests_max >= 0 && u_memory.requests > case_requests_max))
      fail($sformatf("%0d tile requests, the case allows %0d to %s (model tiles %0d)", u_memory.requests,
                     case_requests_min, (case_requests_max < 0) ? "any number" : $sformatf("%0d", case_requests_max),
                     case_tiles));

    $display("stripe %s: %0d beats exact, %0d cycles, %0d requests (%0d distinct, %0d fetched again) against %0d model tiles, %0d fill beats against %0d",
             stripe_label, case_pixel_beats, u_sink.last_beat - stripe_start + 1, u_memory.requests,
             u_memory.distinct_tiles, u_memory.refetches, case_tiles, u_memory.good_beats, case_beats);
  endtask

  task automatic run_case(string name);
    load_case(name);
    program_case();
    start_stripe();
    wait_stream();
    finish_stripe();
  endtask

  task automatic expect_quiet(int cycles);
    int requests;
    requests = u_memory.requests;
    repeat (cycles) @(posedge clk);
    if (u_memory.requests != requests)
      fail("tile requests after the stripe ended");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic reset_both();
    phase = "reset";
    #1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #7;
    reg_rst_n = 1'b1;
    written.delete();

    // Access in the first register cycle after the reset
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after reset");
  endtask

  // Releases rst_n shortly before a register clock edge, so that the host's
  // next request meets the core synchronizer still in reset.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(posedge reg_clk);
    #37.5;
    rst_n = 1'b1;
    forget_settings();
  endtask

  task automatic port_reset_start();
    reg_rst_n = 1'b0;
  endtask

  task automatic port_reset_end(int reg_cycles);
    repeat (reg_cycles) @(posedge reg_clk);
    #7;
    reg_rst_n = 1'b1;
  endtask

  // Short core reset from the current time, released between clk edges
  task automatic core_pulse(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    forget_settings();
  endtask

  // Scan shift. test_mode changes only with both resets asserted. The shift
  // itself runs with the resets released, as on a tester, and the patch
  // writes sent then stand in for a pattern that sets the access flops: with
  // scan_en high they must not reach the SRAMs. A stitched netlist shifts its
  // flops here, so the port checks are suspended while scan_en is high.
  task automatic scan_shift(int cycles, logic [15:0] words [4], logic [31:0] values [4]);
    string saved;
    bit    acknowledged;
    int    served;
    saved  = phase;
    served = 0;
    phase  = "scan shift";
    allow(20000);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    test_mode          = 1'b1;
    scan_en            = 1'b1;
    u_host.suspended   = 1'b1;
    u_sink.suspended   = 1'b1;
    u_memory.suspended = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      scan_in <= 20'($urandom);
    end

    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          u_host.shift_write(words[i], values[i], 100, acknowledged);
          served += int'(acknowledged);
        end
      end
      repeat (cycles) begin
        @(posedge clk);
        scan_in <= 20'($urandom);
      end
    join

    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    scan_en   = 1'b0;
    scan_in   = 20'd0;
    test_mode = 1'b0;
    repeat (3) @(posedge reg_clk);
    u_host.suspended   = 1'b0;
    u_sink.suspended   = 1'b0;
    u_memory.suspended = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #7;
    reg_rst_n = 1'b1;
    forget_settings();
    $display("scan shift: %0d cycles, %0d of 4 patch writes acknowledged with scan_en high", 2 * cycles, served);
    phase = saved;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // Workload stripe positions, the aligned one first
  localparam string WORKLOAD_CASES [6] =
    '{"workload", "grid135", "grid135_y75", "grid135_y120", "grid135_wide", "edge"};

  // Edge stripe positions started once, after the edge stripe's phases
  localparam string EDGE_CASES [3] = '{"edge_far", "edge_far_last", "edge_grid135"};

  // Phases of the cycle count at which a stripe is started. The arbiter's
  // slot ages step every 8 cycles, and the stripe's last rows refetch tiles
  // at some phases only, at some positions more than at others.
  localparam int START_PHASES = 8;

  // Lowest rate of the workload run and the stripes below the target
  real    figure_lowest  = 0.0;
  longint figure_slowest = 0;
  int     figure_stripes = 0;
  string  figure_misses  = "";

  // Window from the START request to the last beat
  task automatic measure_stripe();
    longint cycles;
    int     busy;
    real    rate;

    wait_stream();
    cycles = u_sink.last_beat - stripe_start + 1;
    busy   = u_memory.busy_cycles;
    rate   = real'(32 * case_stripe_h) / real'(cycles);
    $display("%s: %0d pixels in %0d cycles from the START request to the last beat, %.4f pixels a cycle",
             stripe_label, 32 * case_stripe_h, cycles, rate);
    $display("%s: first tile request %0d cycles after the START request, fill bus occupancy %.3f (%0d busy cycles in %0d)",
             stripe_label, u_memory.first_request - stripe_start, real'(busy) / real'(cycles), busy, cycles);
    finish_stripe();

    if (figure_stripes == 0 || rate < figure_lowest) begin
      figure_lowest  = rate;
      figure_slowest = cycles;
    end
    figure_stripes++;
    if (rate < TARGET_PIXELS_PER_CYCLE)
      figure_misses = {figure_misses, (figure_misses == "") ? " " : ", ",
                       $sformatf("%s (%.4f)", stripe_label, rate)};
  endtask

  // One case started at each phase, with one capture lag for the whole run
  task automatic sweep_phases(string name, inout int lag);
    for (int k = 0; k < START_PHASES; k++) begin
      load_case(name);
      stripe_label = $sformatf("%s phase %0d", name, k);
      program_case();
      start_stripe_at_phase(k, lag);
      measure_stripe();
    end
  endtask

  // A rate miss fails the run only after every stripe has been measured,
  // so that each figure is printed. The run's figure is the lowest rate.
  task automatic run_workload();
    int lag;

    foreach (WORKLOAD_CASES[i]) begin
      load_case(WORKLOAD_CASES[i]);
      program_case();
      start_stripe();
      measure_stripe();
    end

    lag = -1;
    sweep_phases("edge", lag);
    foreach (EDGE_CASES[i]) begin
      load_case(EDGE_CASES[i]);
      program_case();
      start_stripe();
      measure_stripe();
    end
    sweep_phases("edge_grid135_y120", lag);

    phase = "workload positions";
    $display("FIGURE cycles %0d", figure_slowest);
    $display("FIGURE pixels_per_cycle %.4f", figure_lowest);
    if (figure_misses != "")
      fail($sformatf("pixels a cycle below the target of %.1f:%s", TARGET_PIXELS_PER_CYCLE, figure_misses));
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] frame;
    logic [15:0] patch_word;
    logic [31:0] patch_value;
    bit          completed;
    int          waited;

    // Core reset alone with requests outstanding
    load_case("short_a");
    program_case();
    start_stripe();
    waited = 0;
    while (u_memory.held_count < 2 || u_memory.good_beats == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail("stripe short_a never reached two outstanding requests during fills");
    end
    $display("resets: core reset with %0d requests outstanding after %0d fill beats and %0d pixel beats",
             u_memory.held_count, u_memory.good_beats, u_sink.index);
    phase = "core reset in traffic";
    allow(20000);
    u_memory.inject_in_reset(3);
    fork
      core_reset(40);
      begin
        // Read raised in reset, served after it
        repeat (4) @(posedge clk);
        expect_status(4'b1000, "STATUS read across a core reset");
      end
    join

    // Registers at their reset values, then written and read back
    expect_held(ADDR_FRAME, 32'd0, "FRAME after a core reset");
    expect_held(ADDR_BEATS, 32'd0, "BEATS after a core reset");
    frame = {4'd0, 12'd600, 4'd0, 12'd800};
    set_register(ADDR_FRAME, frame);
    expect_held(ADDR_FRAME, frame, "FRAME write after a core reset");
    run_case("short_a");

    // Register port reset alone during a read, stripe running
    load_case("short_b");
    program_case();
    patch_word  = case_patch_word();
    patch_value = case_value(patch_word, 32'd0);
    frame       = case_value(ADDR_FRAME, 32'd0);
    u_sink.set_policy(POLICY_HOLD, 0, 0);
    stripe_slowdown = 4;
    start_stripe();
    repeat (100) @(posedge clk);
    read_status(status);
    if (!status[STATUS_BUSY])
      fail("stripe short_b not running before the register port reset");
    phase = "register port reset in a read";
    fork
      u_host.access(1'b0, patch_word, 32'd0, data, completed);
      begin
        wait (reg_req);
        @(posedge reg_clk);
        #5;
        port_reset_start();
      end
    join
    if (completed)
      fail("the read finished before the register port reset, so the reset did not meet it");
    port_reset_end(3);

    // Access in the first register cycle after the reset
    expect_held(patch_word, patch_value, "patch read after a register port reset");
    expect_held(ADDR_FRAME, frame, "FRAME kept through a register port reset");

    // Register port reset alone during a write, stripe running
    phase = "register port reset in a write";
    fork
      u_host.access(1'b1, ADDR_FRAME, frame, data, completed);
      begin
        @(posedge reg_ack);
        #5;
        port_reset_start();
      end
    join
    port_reset_end(3);
    expect_held(patch_word, patch_value, "patch read after a register port reset");
    read_status(status);
    if (!status[STATUS_BUSY])
      fail("stripe short_b stopped by a register port reset");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);
    u_sink.set_policy(POLICY_RANDOM, 50, 11);
    wait_stream();
    finish_stripe();
    stripe_slowdown = 1;

    // Core reset with the pixel stream stalled
    load_case("short_a");
    program_case();
    u_sink.set_policy(POLICY_HOLD, 0, 0);
    start_stripe();
    waited = 0;
    while (!pix_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail("no pixel beat offered before the stalled core reset");
    end
    repeat (300) @(posedge clk);
    phase = "core reset with the stream stalled";
    allow(20000);
    core_reset(20);

    // Access in the first register cycle after the reset
    frame = {4'd0, 12'd1080, 4'd0, 12'd1920};
    set_register(ADDR_FRAME, frame);
    expect_held(ADDR_FRAME, frame, "FRAME write after a core reset");
    expect_status(4'b1000, "STATUS after a core reset");
    u_sink.set_policy(POLICY_ALWAYS, 100, 0);
    repeat (200) @(posedge clk);
    run_case("short_b");

    // Stray beats at a core reset release: the second clk edge is still in
    // reset, the third is not
    phase = "beat at the second edge of a reset release";
    allow(20000);
    u_memory.inject_after_release(2);
    core_pulse(3);
    repeat (20) @(posedge clk);
    expect_status(4'b1000, "STATUS after a beat at the second edge of a reset release");
    phase = "beat at the third edge of a reset release";
    u_memory.inject_after_release(3);
    core_pulse(3);
    repeat (20) @(posedge clk);
    expect_status(4'b1100, "STATUS after a beat at the third edge of a reset release");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0004);

    // Write held through a short core reset is performed after it
    phase = "write held through a short core reset";
    frame = {4'd0, 12'd720, 4'd0, 12'd1280};
    fork
      set_register(ADDR_FRAME, frame);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        #5;
        if (reg_ack)
          fail("reg_ack already high, so the reset does not meet a pending request");
        core_pulse(3);
      end
    join
    expect_held(ADDR_FRAME, frame, "FRAME written by a request held through a short core reset");

    // Write acknowledged just before a short core reset is not repeated
    phase = "write acknowledged before a short core reset";
    fork
      u_host.reg_write(ADDR_FRAME, frame ^ 32'h0011_0011);
      begin
        @(posedge reg_ack);
        #5;
        core_pulse(3);
      end
    join
    expect_held(ADDR_FRAME, 32'd0, "FRAME after a write acknowledged before a short core reset");
    expect_status(4'b1000, "STATUS after a write acknowledged before a short core reset");

    // START acknowledged just before a short core reset is not repeated
    load_case("short_a");
    program_case();
    phase = "START acknowledged before a short core reset";
    fork
      start_stripe();
      begin
        @(posedge reg_ack);
        #5;
        core_pulse(3);
      end
    join
    expect_status(4'b1000, "STATUS after START acknowledged before a short core reset");
    expect_held(ADDR_BEATS, 32'd0, "BEATS after START acknowledged before a short core reset");
    expect_quiet(2000);
    if (u_sink.armed || u_sink.index != 0)
      fail($sformatf("%0d pixel beats after START acknowledged before a short core reset", u_sink.index));

    // START held through a short core reset meets the reset values there
    program_case();
    phase = "START held through a short core reset";
    fork
      u_host.reg_write(ADDR_CONTROL, 32'd1);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        #5;
        if (reg_ack)
          fail("reg_ack already high, so the reset does not meet a pending START");
        core_pulse(3);
      end
    join
    expect_status(4'b1010, "STATUS after START held through a short core reset");
    expect_quiet(2000);
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);

    // Accesses raised just after a withdrawn one
    run_withdrawn();

    // Clean stripe afterwards
    run_case("short_a");
  endtask

  // A request lowered before reg_ack, then an access to another register 1
  // to 3 reg_clk cycles later. Every BORDER value has bit 13 set and no FRAME
  // or STRIPE_Y value has, so data of the withdrawn access cannot pass for
  // the next one's. Whether a withdrawn write lands is left open.
  task automatic run_withdrawn();
    logic [31:0] frame;
    logic [31:0] border;
    logic [31:0] stripe_y;
    logic [31:0] data;
    string       what;

    phase    = "withdrawn register access";
    allow(20000);
    frame    = {4'd0, 12'd480, 4'd0, 12'd640};
    border   = 32'h2AAA_6AAA;
    stripe_y = 32'h0000_0055;
    set_register(ADDR_FRAME, frame);
    set_register(ADDR_BORDER, border);
    set_register(ADDR_STRIPE_Y, stripe_y);

    for (int held = 1; held <= 2; held++)
      for (int gap = 1; gap <= 3; gap++) begin
        // Write withdrawn, then a write
        what     = $sformatf("STRIPE_Y write raised %0d edges after a BORDER write withdrawn at edge %0d", gap, held);
        stripe_y = 32'h0000_0100 + 32'(16 * held + gap);
        u_host.withdrawn_access(1'b1, ADDR_BORDER, border ^ 32'(16 * held + gap), held, gap,
                                1'b1, ADDR_STRIPE_Y, stripe_y, data);
        written[int'(ADDR_STRIPE_Y)] = stripe_y;
        expect_held(ADDR_STRIPE_Y, stripe_y, what);

        // Write withdrawn, then a read
        what = $sformatf("FRAME read raised %0d edges after a BORDER write withdrawn at edge %0d", gap, held);
        u_host.withdrawn_access(1'b1, ADDR_BORDER, border ^ 32'(256 * held + gap), held, gap,
                                1'b0, ADDR_FRAME, 32'd0, data);
        if (data != frame)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, frame));

        // Read withdrawn, then a read
        what = $sformatf("STRIPE_Y read raised %0d edges after a BORDER read withdrawn at edge %0d", gap, held);
        u_host.withdrawn_access(1'b0, ADDR_BORDER, 32'd0, held, gap, 1'b0, ADDR_STRIPE_Y, 32'd0, data);
        if (data != stripe_y)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, stripe_y));
      end

    // BORDER is unknown after the withdrawn writes
    written.delete(int'(ADDR_BORDER));
    expect_held(ADDR_FRAME, frame, "FRAME after the withdrawn accesses");
    expect_status(4'b1000, "STATUS after the withdrawn accesses");
  endtask

  task automatic run_fill_errors();
    logic [31:0] status;
    logic [31:0] stray;

    // Beats with no request outstanding
    phase = "unexpected beats";
    u_memory.inject_unexpected(3, 3'd0);
    repeat (40) @(posedge clk);
    if (u_memory.inject_idle != 0)
      fail("unexpected beats were not sent");
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_000C, "STATUS after unexpected beats");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after FILL_ERR clear");

    // Wrong ids during a stripe
    load_case("short_a");
    program_case();
    u_memory.inject_wrong_id(4);
    u_memory.inject_mid_tile(2);
    status_errors_allowed = 1'b1;
    start_stripe();
    wait_stream();
    finish_stripe();
    status_errors_allowed = 1'b0;
    if (u_memory.stray_beats != 6)
      fail($sformatf("%0d wrong-id beats sent, 6 planned", u_memory.stray_beats));
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_000C, "STATUS after wrong-id beats");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after FILL_ERR clear");

    // A stray beat carrying the id that the next request will use
    phase = "unexpected beats";
    u_memory.inject_unexpected(2, u_memory.next_id);
    repeat (40) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_000C, "STATUS after beats with the next id");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after FILL_ERR clear");

    // The following stripe is exact and raises no error
    run_case("short_b");
  endtask

  task automatic run_writes();
    logic [31:0] pos;
    int          patch;
    int          half;
    logic [15:0] word_u;
    logic [15:0] word_v;
    logic [31:0] value_u;
    logic [31:0] value_v;
    logic [31:0] frame;
    logic [31:0] stripe_h;
    logic [31:0] patch_h;
    logic [31:0] beats;
    logic [15:0] shift_words [4];
    logic [31:0] shift_values [4];
    logic [31:0] shift_writes [4];

    load_case("short_a");
    program_case();
    pos      = case_value(ADDR_STRIPE_POS, 32'd0);
    patch    = 8 * int'(pos[6:4]) + int'(pos[2:0]);
    frame    = case_value(ADDR_FRAME, 32'd0);
    stripe_h = case_value(ADDR_STRIPE_H, 32'd0);
    half     = (case_stripe_h > 1) ? case_stripe_h / 2 : 2;

    // Patch write and read-back before the stripe
    phase   = "patch access";
    word_u  = patch_address(2, 4 * patch + 1, 0);
    word_v  = patch_address(2, 4 * patch + 1, 1);
    value_u = case_value(word_u, 32'd0);
    value_v = case_value(word_v, 32'd0);
    set_register(word_u, 32'hFFA5_5A3C);
    set_register(word_v, 32'h005A_A5C3);
    expect_held(word_u, 32'h00A5_5A3C, "patch U field read-back");
    expect_held(word_v, 32'h005A_A5C3, "patch V field read-back");
    u_host.reg_write(word_u + 16'd2, 32'h00FF_FFFF);
    u_host.reg_write(word_u + 16'd3, 32'h00FF_FFFF);
    expect_held(word_u + 16'd2, 32'd0, "reserved patch field");
    expect_held(word_u, 32'h00A5_5A3C, "U field after reserved field writes");
    expect_held(word_v, 32'h005A_A5C3, "V field after reserved field writes");
    set_register(word_u, value_u);
    expect_held(word_v, 32'h005A_A5C3, "V field after a U write");
    set_register(word_v, value_v);
    expect_held(word_u, value_u, "U field after a V write");
    expect_held(word_v, value_v, "V field restored");
    u_host.reg_write(16'h0009, 32'hFFFF_FFFF);
    expect_held(16'h0009, 32'd0, "reserved address");
    expect_held(16'h0FFF, 32'd0, "reserved address");
    expect_held(16'h2000, 32'd0, "reserved address");
    expect_held(ADDR_CONTROL, 32'd0, "CONTROL");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0006);
    expect_status(4'b1000, "STATUS before the stripe");

    // Scan shift keeps the patch store
    for (int j = 0; j < 4; j++) begin
      shift_words[j] = patch_address(j, 4 * patch + j, j % 2);
      read_register(shift_words[j], shift_values[j]);
      if (case_writes(shift_words[j]) && shift_values[j] != (case_value(shift_words[j], 32'd0) & PATCH_MASK))
        fail($sformatf("patch word 0x%04h read 0x%08h before the shift, the case wrote 0x%08h",
                       shift_words[j], shift_values[j], case_value(shift_words[j], 32'd0)));
      shift_writes[j] = shift_values[j] ^ 32'h00C3_3C5A;
    end
    scan_shift(300, shift_words, shift_writes);
    phase = "patch access";
    for (int j = 0; j < 4; j++)
      expect_held(shift_words[j], shift_values[j], "patch word after a scan shift with writes");
    expect_status(4'b1000, "STATUS after the scan shift");
    program_case();

    // Settings write straight after START
    u_sink.set_policy(POLICY_HOLD, 0, 0);
    stripe_slowdown = 4;
    start_stripe();
    phase = "writes while running";
    u_host.reg_write(ADDR_STRIPE_H, half);
    expect_status(4'b1011, "STATUS after a settings write straight after START");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_status(4'b1001, "STATUS after RUN_ERR clear while running");

    // START while running
    u_host.reg_write(ADDR_CONTROL, 32'd1);
    expect_status(4'b1011, "STATUS after START while running");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);

    // More settings writes while running
    u_host.reg_write(ADDR_FRAME, {4'd0, 12'd64, 4'd0, 12'd64});
    u_host.reg_write(ADDR_STRIPE_POS, pos ^ 32'h0000_0101);
    expect_status(4'b1011, "STATUS after settings writes while running");
    expect_held(ADDR_STRIPE_H, stripe_h, "STRIPE_H read while running");
    expect_held(ADDR_FRAME, frame, "FRAME read while running");
    expect_held(ADDR_STRIPE_POS, pos, "STRIPE_POS read while running");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);

    // Patch writes while running, in this patch row and the next
    for (int row = 0; row < 2; row++) begin
      logic [15:0] address;
      logic [31:0] original;
      address = patch_address(0, 4 * ((patch + 8 * row) % 64), 0);
      read_register(address, original);
      if (case_writes(address) && original != (case_value(address, 32'd0) & PATCH_MASK))
        fail($sformatf("patch word 0x%04h read 0x%08h while running, the case wrote 0x%08h",
                       address, original, case_value(address, 32'd0)));
      u_host.reg_write(address, original ^ 32'h0055_5555);
      expect_held(address, original, "patch read while running");
    end
    expect_status(4'b1011, "STATUS after patch writes while running");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);

    // Writes that are ignored without RUN_ERR
    u_host.reg_write(16'h0009, 32'hFFFF_FFFF);
    u_host.reg_write(16'h2000, 32'hFFFF_FFFF);
    u_host.reg_write(ADDR_BEATS, 32'd0);
    u_host.reg_write(ADDR_CONTROL, 32'd0);
    u_host.reg_write(ADDR_STATUS, 32'h0000_0009);
    expect_status(4'b1001, "STATUS after writes to reserved and read-only fields");

    // Stripe completes unchanged, once
    u_sink.set_policy(POLICY_RANDOM, 60, 5);
    wait_stream();
    finish_stripe();
    stripe_slowdown = 1;
    expect_quiet(2000);
    expect_held(ADDR_STRIPE_H, stripe_h, "STRIPE_H after the stripe");
    expect_held(ADDR_FRAME, frame, "FRAME after the stripe");
    expect_held(ADDR_STRIPE_POS, pos, "STRIPE_POS after the stripe");

    // START refused with STRIPE_H or PATCH_H at 0
    phase = "START with an empty stripe";
    read_register(ADDR_BEATS, beats);
    if (beats != u_memory.good_beats)
      fail($sformatf("BEATS reads %0d, the memory sent %0d beats", beats, u_memory.good_beats));
    set_register(ADDR_STRIPE_H, 32'd0);
    u_host.reg_write(ADDR_CONTROL, 32'd1);
    expect_status(4'b1010, "STATUS after START with STRIPE_H = 0");
    expect_held(ADDR_BEATS, beats, "BEATS after START with STRIPE_H = 0");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_quiet(1000);

    phase = "START with an empty patch";
    patch_h = case_value(ADDR_PATCH_H, 32'd0);
    set_register(ADDR_STRIPE_H, stripe_h);
    set_register(ADDR_PATCH_H, 32'd0);
    u_host.reg_write(ADDR_CONTROL, 32'd1);
    expect_status(4'b1010, "STATUS after START with PATCH_H = 0");
    expect_held(ADDR_BEATS, beats, "BEATS after START with PATCH_H = 0");
    u_host.reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_quiet(1000);
    expect_status(4'b1000, "STATUS after the refused STARTs");
    set_register(ADDR_PATCH_H, patch_h);
  endtask

  task automatic run_restart();
    logic [48:0] first_regs [REGS_MAX];
    int          first_count;
    string       first_texture;
    bit          same;

    run_case("restart_a");
    first_regs    = case_regs;
    first_count   = case_reg_count;
    first_texture = case_texture;

    load_case("restart_b");
    if (case_texture == first_texture)
      fail("restart_b uses the texture of restart_a, so the check would not see a stale tile");
    same = (case_reg_count == first_count);
    for (int i = 0; same && i < case_reg_count; i++)
      same = (case_regs[i] == first_regs[i]);
    if (!same)
      $display("restart: restart_b writes differ from restart_a, changed writes are sent");
    program_case();
    start_stripe();
    wait_stream();
    finish_stripe();
  endtask

  task automatic run_constant_step();
    longint window;
    run_case("constant_step");
    window = u_memory.last_request - u_memory.first_request;
    $display("constant_step: fill bus idle for %0d of %0d cycles between the first and last request (not bound)",
             u_memory.idle_at_last, window);
    $display("constant_step: %0d of these idle cycles after the first beat, longest idle gap %0d cycles",
             u_memory.idle_at_last - u_memory.idle_before_fill, u_memory.longest_idle_gap);
    run_case("lane_skew");
  endtask

  task automatic run_evict_stress(int seed);
    u_sink.set_policy(POLICY_RANDOM, 40, seed);
    stripe_slowdown = 3;
    run_case("short_b");
    run_case("footprint_limit");
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    string test;
    int    seed;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("run: test %s, seed %0d, clk period %.3f ns", test, seed, period_ns);

    // Power-up: in the gate-level runs the lanes stay RTL, and their protocol
    // assertions would judge power-up values at the first clock edge. The
    // top's lane reset register may hold a random 1 there: its reset pin can
    // be low from time 0, with no edge for the simulator to act on, so the
    // register clears only on that edge. The assertions start on the third
    // edge, while rst_n is still low (sign-off's final-netlist runs start
    // from random values).
    $assertoff;
    fork
      begin
        repeat (3) @(posedge clk);
        $asserton;
      end
    join_none

    reset_both();

    case (test)
      "workload":        run_workload();
      "resets":          run_resets();
      "fill_errors":     run_fill_errors();
      "backpressure": begin
        u_sink.set_policy(POLICY_STALLS, 70, seed);
        stripe_slowdown = 4;
        run_case("backpressure");
        $display("backpressure: %0d long stalls", u_sink.stalls);
      end
      "footprint_limit": begin
        u_sink.set_policy(POLICY_RANDOM, 25, seed);
        stripe_slowdown = 3;
        run_case("footprint_limit");
      end
      "frame_edges":     run_case("frame_edges");
      "run_writes":      run_writes();
      "rounding": begin
        run_case("rounding_white");
        run_case("rounding_black");
        run_case("scale_sweep");
        run_case("curve_rows");
      end
      "restart":         run_restart();
      "withdrawn":       run_withdrawn();
      "constant_step":   run_constant_step();
      "evict_stress":    run_evict_stress(seed);
      default:           fail($sformatf("unknown test '%s'", test));
    endcase

    if (failures + u_memory.failures + u_sink.failures + u_host.failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
