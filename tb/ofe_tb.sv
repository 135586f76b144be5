// ---------------------------------------------------------------
// ofe_tb.sv  self-checking top-level testbench
// ---------------------------------------------------------------
`timescale 1ns/1ps

module ofe_tb;

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int  IN_DEPTH       = 8192;
  localparam int  OUT_DEPTH      = 8192;
  localparam int  MAX_TILES      = 64;
  localparam int  MAX_ERRORS     = 8;
  localparam int  INFO_WORDS     = 32;
  localparam int  REG_TIMEOUT    = 400;
  localparam int  WATCHDOG       = 300000;
  localparam int  STALL_LIMIT    = 12000;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam int  TILE_BEATS_OUT = 512;
  localparam int  TILE_CYCLES    = 2048;
  localparam int  SWEEP_CYCLES   = 8192;
  localparam int  SWEEP_EDGES    = 2048;
  localparam int  SWEEP_LEAD     = 64;
  localparam int  SWEEP_SHIFTS   = 6;
  localparam int  SWEEP_TILES    = 16;
  localparam int  SWEEP_READS    = 256;
  localparam int  READ_EDGES     = 11;
  localparam int  READ_CYCLES    = 2;
  localparam int  SWEEP_OUTSIDE  = 16;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA = 12'h004;
  localparam logic [11:0] ADDR_ALPHA2 = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TILES  = 12'h010;
  localparam logic [11:0] ADDR_HEADER = 12'h014;

  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0002;
  localparam logic [31:0] ALPHA2_RESET = 32'h0000_0040;

  // ===============================================================
  // Ports
  // ===============================================================
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [2:0]   s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ofe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===============================================================
  // Run state
  // ===============================================================
  // Gate runs fill variables with random values or ones, so the
  // clock start and the checks are held off by initialisers.
  string        test_name;
  int           seed;
  real          period_ns = 0.909;
  bit           clocks_on = 1'b0;
  bit           checks_on = 1'b0;
  int           errors    = 0;
  longint       cycle     = 0;

  // case files
  string        case_name;
  logic [143:0] in_mem    [IN_DEPTH];
  logic [71:0]  out_mem   [OUT_DEPTH];
  logic [31:0]  info      [INFO_WORDS];
  logic [64:0]  got_mem   [OUT_DEPTH];
  int           header_at [MAX_TILES];
  int           in_beats;
  int           out_beats;
  int           case_tiles;

  // input driver
  int           in_pos;
  bit           in_abort;
  int           gap_mode;
  int           gap_percent;
  logic [31:0]  in_rng;

  // output sink
  int           out_total = 0;
  int           out_first;
  int           out_skip;
  longint       tile_done [MAX_TILES];
  bit           stable_check;
  int           ready_percent;
  int           ready_period;
  int           ready_wait    = 0;
  int           hold_at_beat;
  int           hold_cycles;
  logic [31:0]  out_rng       = 32'h6A09_E667;
  bit           hold_started  = 1'b0;
  int           hold_left     = 0;

  // register port monitor
  int           ack_rises = 0;

  // busy sweep
  bit           sweep_on         = 1'b0;
  longint       sweep_anchor     = 0;
  int           sweep_edge       = 0;
  int           sweep_grid       [SWEEP_EDGES];
  bit           sweep_valid      [SWEEP_CYCLES];
  int           sweep_seen       [SWEEP_CYCLES];
  int           sweep_plan       [$];
  int           sweep_reads      = 0;
  longint       sweep_read_at    [SWEEP_READS];
  logic [31:0]  sweep_read_value [SWEEP_READS];
  longint       sweep_header     = 0;
  longint       sweep_request    = 0;
  logic         sweep_req_before = 1'b0;
  realtime      clk_rise_at      = 0.0;

  // ===============================================================
  // Helpers
  // ===============================================================
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_clk(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // ===============================================================
  // Clocks and watchdog
  // ===============================================================
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 1.301 ns late so that its edges stay
  // clear of the core clock edges.
  initial begin
    reg_clk = 1'b0;
    wait (clocks_on);
    #1.301;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG) begin
      fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG));
    end
  end

  // ===============================================================
  // Output sink and checker
  // ===============================================================
  // ready pattern and hold
  always @(posedge clk) begin
    logic [31:0] next_rng;
    next_rng = xorshift(out_rng);
    out_rng <= next_rng;
    if (!hold_started && hold_at_beat >= 0 && in_pos >= hold_at_beat) begin
      hold_started <= 1'b1;
      hold_left    <= hold_cycles;
      $display("output held for %0d cycles from %s, as input beat %0d is offered", hold_cycles, now_text(), in_pos);
    end
    if (hold_left > 0) begin
      hold_left     <= hold_left - 1;
      m_axis_tready <= 1'b0;
    end else if (ready_period > 0) begin
      m_axis_tready <= ready_wait == 0;
      ready_wait    <= (ready_wait > 0) ? ready_wait - 1 : ready_period - 2 + next_rng % 3;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= (next_rng % 100) < ready_percent;
    end
  end

  // beat compare
  always @(posedge clk) begin
    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      int          beat;
      logic [64:0] expected;
      beat = out_total - out_first;
      out_total <= out_total + 1;
      if (beat < 0 || beat >= out_beats) begin
        fail($sformatf("unexpected output beat %0d of case %s (expected %0d beats)", beat, case_name, out_beats));
      end else begin
        expected = {out_mem[beat + out_skip][64], out_mem[beat + out_skip][63:0]};
        got_mem[beat] <= {m_axis_tlast, m_axis_tdata};
        if ({m_axis_tlast, m_axis_tdata} !== expected) begin
          fail($sformatf("case %s tile %0d beat %0d: got tlast %b data %h, expected tlast %b data %h",
                         case_name, (beat + out_skip) / TILE_BEATS_OUT, beat % TILE_BEATS_OUT,
                         m_axis_tlast, m_axis_tdata, expected[64], expected[63:0]));
        end
        if (m_axis_tlast) begin
          tile_done[beat / TILE_BEATS_OUT] <= cycle;
        end
      end
    end
  end

  // A beat that is offered must hold until it is taken.
  logic        out_waiting = 1'b0;
  logic [64:0] out_offered;

  always @(posedge clk) begin
    if (stable_check && out_waiting) begin
      if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== out_offered) begin
        fail("m_axis beat withdrawn or changed before it was taken");
      end
    end
    out_waiting <= stable_check && m_axis_tvalid && !m_axis_tready;
    out_offered <= {m_axis_tlast, m_axis_tdata};
  end

  // ===============================================================
  // Register port monitor
  // ===============================================================
  logic        ack_before   = 1'b0;
  logic        rdata_watch  = 1'b0;
  logic [31:0] rdata_held;

  always @(posedge reg_clk) begin
    ack_before <= reg_ack;
    if (!reg_rst_n || !checks_on || test_mode) begin
      rdata_watch <= 1'b0;
    end else if (reg_ack && !ack_before) begin
      ack_rises   <= ack_rises + 1;
      rdata_held  <= reg_rdata;
      rdata_watch <= 1'b1;
      if (!reg_req) begin
        fail("reg_ack rose with no request");
      end
    end else if (rdata_watch && reg_rdata !== rdata_held) begin
      fail($sformatf("reg_rdata changed from %h to %h before the next acknowledge", rdata_held, reg_rdata));
      rdata_watch <= 1'b0;
    end
  end

  // ===============================================================
  // Busy sweep monitor
  // ===============================================================
  // The grid holds the cycle of each reg_clk edge after the anchor.
  always @(posedge clk) begin
    clk_rise_at = $realtime;
    if (sweep_on && cycle - sweep_anchor < SWEEP_CYCLES) begin
      sweep_valid[cycle - sweep_anchor] <= m_axis_tvalid;
    end
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser == 3'd0) begin
      sweep_header <= cycle;
    end
  end

  always @(posedge reg_clk) begin
    sweep_req_before <= reg_req;
    if (reg_req && !sweep_req_before) begin
      sweep_request <= cycle;
    end
    if (sweep_on && sweep_edge < SWEEP_EDGES) begin
      sweep_grid[sweep_edge] <= int'(cycle - sweep_anchor);
      sweep_edge             <= sweep_edge + 1;
    end
  end

  // ===============================================================
  // Register access
  // ===============================================================
  // Inputs change on the falling edge or between edges. A process
  // resumed at a rising edge can update an input before the design
  // samples it there, even with a nonblocking assignment.
  task automatic reg_raise(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  task automatic reg_wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < REG_TIMEOUT);
    if (reg_ack !== level) begin
      fatal($sformatf("reg_ack not %b within %0d reg_clk cycles (%s at %h)", level, REG_TIMEOUT, what, reg_addr));
    end
  endtask

  // The bus is free once the request is low, so another access is put
  // on it at once.
  task automatic reg_drop(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    reg_req   = 1'b0;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
  endtask

  task automatic reg_finish(output logic [31:0] rdata);
    reg_wait_ack(1'b1, "rise");
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_wait_ack(1'b0, "fall");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_raise(1'b0, addr, 32'h0);
    reg_finish(rdata);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    @(negedge reg_clk);
    reg_raise(1'b1, addr, wdata);
    reg_finish(unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, rdata, value, mask));
    end
  endtask

  // ===============================================================
  // Resets
  // ===============================================================
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The acknowledge may take the two synchronizer stages and one
  // register to fall, so it is judged after four edges.
  task automatic port_reset_pulse(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    if (length >= 4 && reg_ack) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles into port reset", length));
    end
    reg_rst_n = 1'b1;
  endtask

  // Outputs are judged only after both resets have acted, because
  // gate runs start from random register values.
  task automatic power_on_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(24);
    wait_reg_clk(4);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_release();
    wait_clk(8);
    checks_on    = 1'b1;
    stable_check = 1'b1;
  endtask

  // ===============================================================
  // Cases
  // ===============================================================
  task automatic load_case(input string name);
    int tile;
    foreach (info[i]) info[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".info.hex"}, info);
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    case_name  = name;
    in_beats   = int'(info[0]);
    out_beats  = int'(info[1]);
    case_tiles = int'(info[2]);
    if (in_beats == 0 || in_beats > IN_DEPTH || out_beats != case_tiles * TILE_BEATS_OUT || case_tiles > MAX_TILES) begin
      fatal($sformatf("case %s is unreadable: %0d input beats, %0d output beats, %0d tiles", name, in_beats, out_beats, case_tiles));
    end
    tile = 0;
    for (int i = 0; i < in_beats; i++) begin
      if (in_mem[i][143:136] == 8'd0) begin
        header_at[tile] = i;
        tile++;
      end
    end
    if (tile != case_tiles) begin
      fatal($sformatf("case %s has %0d headers for %0d tiles", name, tile, case_tiles));
    end
    $display("case %s: %0d input beats, %0d tiles", name, in_beats, case_tiles);
  endtask

  function automatic logic [31:0] alpha2_stored(input logic [31:0] written);
    return (written[15:0] == 16'd0) ? 32'd1 : {16'd0, written[15:0]};
  endfunction

  task automatic program_case();
    reg_write(ADDR_LAMBDA, info[3]);
    reg_write(ADDR_ALPHA2, info[4]);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, {28'd0, info[3][3:0]}, "LAMBDA of the case");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, alpha2_stored(info[4]), "ALPHA2 of the case");
  endtask

  task automatic expect_outputs();
    out_first = out_total;
    out_skip  = 0;
  endtask

  // Plays beats first to last - 1. A valid beat is never withdrawn,
  // so gaps are inserted only between beats.
  task automatic drive_input(input int first, input int last);
    int   index;
    int   stalled;
    logic offer;
    index   = first;
    stalled = 0;
    @(negedge clk);
    while (index < last && !in_abort) begin
      in_pos = index;
      if (s_axis_tvalid && !s_axis_tready) begin
        offer = 1'b1;
      end else begin
        in_rng = xorshift(in_rng);
        case (gap_mode)
          1:       offer = (in_rng % 100) >= gap_percent;
          2:       offer = (cycle % 97) >= 41;
          default: offer = 1'b1;
        endcase
      end
      s_axis_tvalid = offer;
      s_axis_tuser  = in_mem[index][138:136];
      s_axis_tlast  = in_mem[index][128];
      s_axis_tdata  = in_mem[index][127:0];
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        index++;
        stalled = 0;
      end else if (++stalled > STALL_LIMIT) begin
        fatal($sformatf("case %s: input beat %0d not taken for %0d cycles", case_name, index, STALL_LIMIT));
      end
      @(negedge clk);
    end
    in_pos = index;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_outputs(input int count, input int limit);
    int waited;
    waited = 0;
    while (out_total - out_first < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (out_total - out_first < count) begin
      fatal($sformatf("case %s: %0d of %0d output beats after %0d cycles", case_name, out_total - out_first, count, limit));
    end
  endtask

  task automatic wait_case_done();
    wait_outputs(out_beats, 10000 + 6000 * case_tiles);
    wait_clk(40);
    check_motion();
  endtask

  task automatic play_case();
    expect_outputs();
    in_abort = 1'b0;
    drive_input(0, in_beats);
    wait_case_done();
  endtask

  task automatic check_idle(input int tiles, input string what);
    logic [31:0] last_header;
    last_header = in_mem[header_at[case_tiles - 1]][31:0];
    reg_expect(ADDR_STATUS, 32'h0000_0003, 32'h0, {what, ": no input error"});
    reg_expect(ADDR_STATUS, 32'h0000_0700, 32'h0, {what, ": engine idle"});
    reg_expect(ADDR_TILES, 32'hFFFF_FFFF, tiles, {what, ": tiles output"});
    reg_expect(ADDR_HEADER, 32'hFFFF_FFFF, {11'd0, last_header[20:0]}, {what, ": last header"});
  endtask

  // The case gives a tolerance where its motion is known.
  task automatic check_motion();
    real sum_u;
    real sum_v;
    real mean_u;
    real mean_v;
    real true_u;
    real true_v;
    real tolerance;
    if (info[7] == 0 || out_skip != 0) begin
      return;
    end
    sum_u = 0.0;
    sum_v = 0.0;
    for (int beat = 0; beat < out_beats; beat++) begin
      sum_u += real'($signed(got_mem[beat][15:0])) + real'($signed(got_mem[beat][47:32]));
      sum_v += real'($signed(got_mem[beat][31:16])) + real'($signed(got_mem[beat][63:48]));
    end
    mean_u    = sum_u / (2 * out_beats);
    mean_v    = sum_v / (2 * out_beats);
    true_u    = real'($signed(info[5]));
    true_v    = real'($signed(info[6]));
    tolerance = real'(info[7]);
    $display("case %s: mean (u, v) %0.2f, %0.2f, true %0.0f, %0.0f, tolerance %0.0f (Q4)",
             case_name, mean_u, mean_v, true_u, true_v, tolerance);
    if (mean_u - true_u > tolerance || true_u - mean_u > tolerance || mean_v - true_v > tolerance || true_v - mean_v > tolerance) begin
      fail($sformatf("case %s: mean motion is further than the tolerance from the true motion", case_name));
    end
  endtask

  // ===============================================================
  // Run workload
  // ===============================================================
  task automatic run_workload();
    real per_tile;
    load_case("workload");
    program_case();
    play_case();
    for (int tile = 1; tile < case_tiles; tile++) begin
      $display("tile %0d done at cycle %0d, interval %0d", tile, tile_done[tile], tile_done[tile] - tile_done[tile - 1]);
    end
    per_tile = real'(tile_done[case_tiles - 1] - tile_done[0]) / real'(case_tiles - 1);
    $display("FIGURE tile_cycles %0.1f", per_tile);
    if (per_tile > real'(TILE_CYCLES)) begin
      fail($sformatf("tiles complete every %0.1f cycles on average, more than %0d", per_tile, TILE_CYCLES));
    end
    check_idle(case_tiles, "workload");
  endtask

  // ===============================================================
  // Run stall
  // ===============================================================
  // By default the hold starts as the last tile of the first row is
  // offered, so that its pass 1 is late when the next row start loads.
  task automatic run_stall();
    int second_row;
    int hold_tile;
    load_case("workload");
    second_row = -1;
    for (int tile = 1; tile < case_tiles; tile++) begin
      if (second_row < 0 && in_mem[header_at[tile]][18]) begin
        second_row = tile;
      end
    end
    if (second_row < 1) begin
      fatal("case workload has no second row start");
    end
    hold_tile = second_row - 1;
    void'($value$plusargs("hold_tile=%d", hold_tile));
    if (hold_tile < 0 || hold_tile >= case_tiles) begin
      fatal($sformatf("no tile %0d to hold the output at", hold_tile));
    end
    program_case();
    ready_percent = 60;
    hold_cycles   = 1200;
    hold_at_beat  = header_at[hold_tile];
    play_case();
    if (!hold_started) begin
      fail("the output hold never started");
    end
    check_idle(case_tiles, "stall");
  endtask

  // ===============================================================
  // Run gaps
  // ===============================================================
  task automatic run_gaps();
    int tiles;
    load_case("short");
    program_case();
    gap_mode    = 1;
    gap_percent = 50;
    play_case();
    tiles = case_tiles;

    in_rng = xorshift(32'h9E37_79B9 ^ (seed + 1));
    play_case();
    tiles += case_tiles;

    load_case("corner");
    program_case();
    gap_mode    = 1;
    gap_percent = 30;
    play_case();
    tiles += case_tiles;

    in_rng = xorshift(32'h9E37_79B9 ^ (seed + 1));
    play_case();
    tiles += case_tiles;

    gap_mode = 2;
    play_case();
    tiles += case_tiles;
    check_idle(tiles, "gaps");
  endtask

  // ===============================================================
  // Run malformed
  // ===============================================================
  task automatic run_malformed();
    int start0;
    int start1;
    int start2;
    load_case("short");
    if (case_tiles != 3) begin
      fatal("case short must have three tiles");
    end
    start0 = header_at[0];
    start1 = header_at[1];
    start2 = header_at[2];

    // tile 0 wrong types only
    in_mem[start0 + 3][143:136]   = 8'd2;
    in_mem[start0 + 131][143:136] = 8'd0;
    in_mem[start1 - 1][143:136]   = 8'd7;

    // tile 1 early TLAST only
    in_mem[start1 + 50][135:128] = 8'd1;

    // tile 2 both kinds, with TLAST on the header and none at the end
    for (int i = start2 + 1; i <= start2 + 120; i++) begin
      in_mem[i][143:136] = 8'd4;
    end
    in_mem[start2][135:128]       = 8'd1;
    in_mem[in_beats - 1][135:128] = 8'd0;

    program_case();
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS before the case");
    expect_outputs();
    in_abort = 1'b0;

    drive_input(start0, start1);
    wait_clk(20);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "type error of tile 0");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "W1C of the other bit");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "write of 0");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "type error cleared");

    drive_input(start1, start2);
    wait_clk(20);
    reg_expect(ADDR_STATUS, 32'h3, 32'h2, "last error of tile 1");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "last error cleared");

    // Clears race the type errors of tile 2 and stop halfway, so the
    // later errors must leave the bit set.
    fork
      drive_input(start2, in_beats);
      begin
        while (in_pos < start2 + 60) begin
          reg_write(ADDR_STATUS, 32'h1);
        end
      end
    join
    wait_clk(20);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "both errors of tile 2");
    reg_write(ADDR_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "both errors cleared");

    wait_case_done();
    check_idle(case_tiles, "malformed");
  endtask

  // ===============================================================
  // Run core_reset
  // ===============================================================
  task automatic run_core_reset();
    logic [31:0] rdata;
    realtime     released;
    realtime     acknowledged;
    bit          ready_seen;
    int          waited;

    // reset while both streams move
    load_case("short");
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        wait_outputs(200, 20000);
        waited = 0;
        while (!(s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready) && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        $display("core reset asserted with input at beat %0d and output at beat %0d", in_pos, out_total - out_first);
        core_reset_assert();
        in_abort = 1'b1;
      end
    join
    stable_check = 1'b0;
    wait_clk(4);
    out_beats = out_total - out_first;

    // Outputs stay low in reset, and a request waits for its end.
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          @(posedge clk);
          if (s_axis_tready || m_axis_tvalid) begin
            fail("s_axis_tready or m_axis_tvalid high during core reset");
          end
        end
        core_reset_release();
        released = $realtime;
      end
      begin
        wait_clk(20);
        @(negedge reg_clk);
        reg_raise(1'b0, ADDR_LAMBDA, 32'h0);
        reg_wait_ack(1'b1, "rise after core reset");
        acknowledged = $realtime;
        rdata = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_wait_ack(1'b0, "fall after core reset");
      end
    join
    if (acknowledged <= released) begin
      fail("a request was acknowledged while the core was in reset");
    end
    if (rdata !== LAMBDA_RESET) begin
      fail($sformatf("LAMBDA reads %h after core reset, expected %h", rdata, LAMBDA_RESET));
    end
    stable_check = 1'b1;
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, ALPHA2_RESET, "ALPHA2 after core reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    reg_expect(ADDR_TILES,  32'hFFFF_FFFF, 32'h0, "TILES after core reset");
    reg_expect(ADDR_HEADER, 32'hFFFF_FFFF, 32'h0, "HEADER after core reset");

    // A header and a request meet the first cycle after the reset.
    // The driver starts at the next falling edge, the one that ends
    // the reset.
    core_reset_assert();
    load_case("noseed");
    expect_outputs();
    wait_clk(12);
    @(posedge clk);
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        @(negedge clk);
        rst_n = 1'b1;
        reg_raise(1'b1, ADDR_LAMBDA, info[3]);
        ready_seen = 1'b0;
        for (int edge_count = 1; edge_count <= 4; edge_count++) begin
          @(posedge clk);
          if (edge_count == 1 && s_axis_tready) begin
            fail("s_axis_tready high in the first cycle after core reset");
          end
          ready_seen |= s_axis_tready;
        end
        if (!ready_seen) begin
          fail("s_axis_tready did not rise within 4 cycles of core reset");
        end
        reg_finish(rdata);
        reg_write(ADDR_ALPHA2, info[4]);
        reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, {28'd0, info[3][3:0]}, "LAMBDA written after core reset");
      end
    join
    wait_case_done();
    check_idle(case_tiles, "core_reset");
  endtask

  // ===============================================================
  // Run port_reset
  // ===============================================================
  task automatic run_port_reset();
    logic [31:0] rdata;
    logic [31:0] lambda;
    logic [31:0] alpha2;
    load_case("short");
    program_case();
    lambda = {28'd0, info[3][3:0]};
    alpha2 = alpha2_stored(info[4]);
    expect_outputs();
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        while (in_pos < 100) @(posedge clk);

        // reset after the acknowledge, request held through it
        @(negedge reg_clk);
        reg_raise(1'b0, ADDR_ALPHA2, 32'h0);
        reg_wait_ack(1'b1, "rise before port reset");
        port_reset_pulse(4);
        reg_finish(rdata);
        if (rdata !== alpha2) begin
          fail($sformatf("request held through port reset reads ALPHA2 as %h, expected %h", rdata, alpha2));
        end

        // reset before the acknowledge, request dropped in it
        @(negedge reg_clk);
        reg_raise(1'b1, ADDR_LAMBDA, lambda);
        fork
          port_reset_pulse(4);
          begin
            repeat (3) @(negedge reg_clk);
            reg_drop(1'b1, ADDR_LAMBDA, 32'hE802_D77B);
          end
        join
        for (int i = 0; i < 12; i++) begin
          @(posedge reg_clk);
          if (reg_ack) begin
            fail("reg_ack high after a request dropped in port reset");
          end
        end

        // access in the first cycle after a port reset
        port_reset_pulse(4);
        reg_read(ADDR_LAMBDA, rdata);
        if (rdata !== lambda) begin
          fail($sformatf("LAMBDA reads %h after port reset, expected %h", rdata, lambda));
        end

        // reset with no access while the output runs
        wait_outputs(600, 20000);
        port_reset_pulse(5);
      end
    join
    wait_case_done();
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, lambda, "LAMBDA kept through port resets");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, alpha2, "ALPHA2 kept through port resets");
    check_idle(case_tiles, "port_reset");

    // A write that was acknowledged stays made.
    @(negedge reg_clk);
    reg_raise(1'b1, ADDR_LAMBDA, 32'h9);
    reg_wait_ack(1'b1, "rise of write before port reset");
    port_reset_pulse(4);
    reg_finish(rdata);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'h9, "write taken before port reset");

    // request dropped as the reset falls, another write on the bus
    for (int delay = 1; delay <= 6; delay++) begin
      bit acknowledged;
      reg_write(ADDR_LAMBDA, LAMBDA_RESET);
      @(negedge reg_clk);
      reg_raise(1'b1, ADDR_LAMBDA, 32'h721B_9513);
      repeat (delay) @(negedge reg_clk);
      acknowledged = reg_ack;
      reg_rst_n    = 1'b0;
      reg_drop(1'b1, ADDR_LAMBDA, 32'hE802_D77B);
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_read(ADDR_LAMBDA, rdata);
      if (rdata !== 32'h3 && (acknowledged || rdata !== LAMBDA_RESET)) begin
        fail($sformatf("write of 3 cut by a port reset %0d reg_clk cycles after the request (reg_ack %b) leaves LAMBDA %h",
                       delay, acknowledged, rdata));
      end
    end
  endtask

  // ===============================================================
  // Run registers
  // ===============================================================
  task automatic run_registers();
    logic [31:0] rdata;
    logic [31:0] status_seen;
    logic [31:0] tiles_read;
    int          tiles_before;
    int          rises;
    logic [31:0] unmapped [6];

    // reset values
    reg_read(ADDR_ID, rdata);
    if (rdata[31:8] !== 24'h0FE100 || rdata[7:0] < 8'd4 || rdata[7:0] > 8'd6) begin
      fail($sformatf("ID reads %h", rdata));
    end
    $display("ID %h, LANES %0d", rdata, rdata[7:0]);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "LAMBDA reset value");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, ALPHA2_RESET, "ALPHA2 reset value");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    reg_expect(ADDR_TILES,  32'hFFFF_FFFF, 32'h0, "TILES reset value");
    reg_expect(ADDR_HEADER, 32'hFFFF_FFFF, 32'h0, "HEADER reset value");

    // field widths
    reg_write(ADDR_LAMBDA, 32'hFFFF_FFF5);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'h5, "LAMBDA keeps bits 3:0");
    reg_write(ADDR_LAMBDA, 32'h0000_000A);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'hA, "LAMBDA written 0xA");
    reg_write(ADDR_ALPHA2, 32'hFFFF_1234);
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'h1234, "ALPHA2 keeps bits 15:0");
    reg_write(ADDR_ALPHA2, 32'h0);
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'h1, "ALPHA2 written 0");
    reg_write(ADDR_ALPHA2, 32'h0000_FFFF);
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'hFFFF, "ALPHA2 written 0xFFFF");

    // read-only registers ignore writes
    reg_read(ADDR_ID, rdata);
    reg_write(ADDR_ID, ~rdata);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, rdata, "ID after a write");
    reg_write(ADDR_TILES, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES after a write");
    reg_write(ADDR_HEADER, 32'hFFFF_FFFF);
    reg_expect(ADDR_HEADER, 32'hFFFF_FFFF, 32'h0, "HEADER after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h104, 12'h408, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i][11:0], 32'hFFFF_FFFF);
      reg_expect(unmapped[i][11:0], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    reg_write(12'h005, 32'hFFFF_FFFF);
    reg_expect(12'h005, 32'hFFFF_FFFF, 32'h0, "unaligned address");
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'hA, "LAMBDA after unmapped writes");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'hFFFF, "ALPHA2 after unmapped writes");

    // back-to-back requests
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_LAMBDA, i);
      reg_write(ADDR_ALPHA2, 32'h100 + i);
      reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, i, "back-to-back LAMBDA");
      reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'h100 + i, "back-to-back ALPHA2");
    end

    // request raised while reg_ack is still high
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_LAMBDA, 32'h0);
    reg_wait_ack(1'b1, "rise of first request");
    if (reg_rdata !== 32'hF) begin
      fail($sformatf("LAMBDA reads %h, expected f", reg_rdata));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    rises = ack_rises;
    reg_raise(1'b0, ADDR_ALPHA2, 32'h0);
    reg_wait_ack(1'b0, "fall under an early request");
    reg_finish(rdata);
    if (rdata !== 32'h10F) begin
      fail($sformatf("early request reads ALPHA2 as %h, expected 10f", rdata));
    end
    if (ack_rises != rises + 1) begin
      fail($sformatf("early request gave %0d acknowledges", ack_rises - rises));
    end

    // TILES and busy flags while a case runs
    load_case("noseed");
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    status_seen = 32'h0;
    fork
      drive_input(0, in_beats);
      begin
        while (out_total - out_first < out_beats) begin
          tiles_before = (out_total - out_first) / TILE_BEATS_OUT;
          reg_read(ADDR_TILES, tiles_read);
          if (tiles_read < tiles_before || tiles_read > (out_total - out_first) / TILE_BEATS_OUT) begin
            fail($sformatf("TILES reads %0d with %0d to %0d tiles output", tiles_read, tiles_before,
                           (out_total - out_first) / TILE_BEATS_OUT));
          end
          reg_read(ADDR_STATUS, rdata);
          status_seen |= rdata;
        end
      end
    join
    wait_case_done();
    if (status_seen[10:8] !== 3'b111) begin
      fail($sformatf("busy flags seen during the case: %b, expected all three", status_seen[10:8]));
    end
    check_idle(case_tiles, "registers");

    // core reset pulses near accesses
    for (int trial = 0; trial < 24; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit          is_write;
      int          delay;
      int          length;
      in_rng    = xorshift(in_rng);
      old_value = 3 + (trial % 13);
      new_value = 15 - (trial % 11);
      is_write  = trial[0];
      delay     = int'(in_rng[7:0]) % (int'(2.0 * REG_PERIOD_NS / period_ns) + 1);
      length    = 1 + int'(in_rng[15:8]) % 20;
      reg_write(ADDR_LAMBDA, old_value);
      rises = ack_rises;
      fork
        begin
          @(negedge reg_clk);
          reg_raise(is_write, ADDR_LAMBDA, new_value);
          reg_finish(rdata);
        end
        begin
          @(negedge reg_clk);
          repeat (delay) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_reg_clk(2);
      if (ack_rises != rises + 1) begin
        fail($sformatf("trial %0d: %0d acknowledges for one access", trial, ack_rises - rises));
      end
      if (!is_write && rdata !== old_value && rdata !== LAMBDA_RESET) begin
        fail($sformatf("trial %0d: read with a %0d-cycle core reset after %0d cycles returns %h, expected %h or %h",
                       trial, length, delay, rdata, old_value, LAMBDA_RESET));
      end
      wait_clk(8);
      reg_read(ADDR_LAMBDA, rdata);
      if (is_write && rdata !== new_value && rdata !== LAMBDA_RESET) begin
        fail($sformatf("trial %0d: write with a %0d-cycle core reset after %0d cycles leaves %h, expected %h or %h",
                       trial, length, delay, rdata, new_value, LAMBDA_RESET));
      end
      if (!is_write && rdata !== LAMBDA_RESET) begin
        fail($sformatf("trial %0d: LAMBDA reads %h after a core reset", trial, rdata));
      end
    end

    // core reset after the acknowledge, request held through it
    reg_write(ADDR_LAMBDA, 32'h7);
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_LAMBDA, 32'h0);
    reg_wait_ack(1'b1, "rise of read before core reset");
    core_reset_assert();
    wait_clk(4);
    core_reset_release();
    wait_clk(12);
    reg_finish(rdata);
    if (rdata !== 32'h7) begin
      fail($sformatf("read acknowledged before a core reset returns %h, expected 7", rdata));
    end
    @(negedge reg_clk);
    reg_raise(1'b1, ADDR_LAMBDA, 32'hB);
    reg_wait_ack(1'b1, "rise of write before core reset");
    core_reset_assert();
    wait_clk(4);
    core_reset_release();
    wait_clk(12);
    reg_finish(rdata);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "write acknowledged before a core reset");
  endtask

  // ===============================================================
  // Run busy
  // ===============================================================
  // One row-start tile is played again and again from an idle engine.
  // Every tile starts at the same phase of reg_clk against clk, so a
  // read raised at the same reg_clk edge lands in the same cycle of the
  // tile, and a header shift moves it by as many cycles. The first
  // tile reads STATUS back to back. Later tiles read between reads
  // whose busy bits differ, until every change of the bits lies
  // between adjacent cycles, and read the first and last cycles of
  // the tile.
  function automatic realtime reg_clk_phase();
    return $realtime - clk_rise_at;
  endfunction

  // The request passes two synchronizer stages after reg_clk registers
  // it, so the core makes the read READ_CYCLES cycles later.
  task automatic busy_read();
    logic [31:0] rdata;
    reg_raise(1'b0, ADDR_STATUS, 32'h0);
    reg_finish(rdata);
    if (sweep_reads >= SWEEP_READS) begin
      fatal($sformatf("more than %0d STATUS reads in one tile", SWEEP_READS));
    end
    sweep_read_at[sweep_reads]    = sweep_request + READ_CYCLES;
    sweep_read_value[sweep_reads] = rdata;
    sweep_reads++;
    @(negedge reg_clk);
  endtask

  function automatic int busy_gaps(input int span);
    int gaps;
    int last;
    gaps = 0;
    last = 0;
    for (int i = 1; i <= span + 1; i++) begin
      if (sweep_seen[i] >= 0) begin
        if (sweep_seen[i] != sweep_seen[last] && i - last > 1) begin
          gaps++;
        end
        last = i;
      end
    end
    return gaps;
  endfunction

  // Picks the header shift that puts reads into the most gaps, each as
  // near to its target as the reg_clk edges allow. A gap is halved,
  // except at either end of the tile, where the read goes next to the
  // end.
  task automatic busy_plan(input int span, input int header_lead, input int edges, output int shift);
    int hits;
    int miss;
    int best_hits;
    int best_miss;
    int last;
    int next;
    int target;
    int pick;
    int pick_at;
    int at;
    int trial [$];
    best_hits = -1;
    best_miss = 0;
    shift     = 0;
    for (int d = 0; d < SWEEP_SHIFTS; d++) begin
      hits = 0;
      miss = 0;
      last = 0;
      next = 0;
      trial.delete();
      for (int i = 1; i <= span + 1; i++) begin
        if (sweep_seen[i] < 0) begin
          continue;
        end
        if (sweep_seen[i] != sweep_seen[last] && i - last > 1) begin
          if (sweep_seen[last] == SWEEP_OUTSIDE) begin
            target = last + 1;
          end else if (sweep_seen[i] == SWEEP_OUTSIDE) begin
            target = i - 1;
          end else begin
            target = (last + i) / 2;
          end
          pick    = -1;
          pick_at = 0;
          for (int m = next; m < edges; m++) begin
            at = sweep_grid[m] + READ_CYCLES - header_lead - d;
            if (at >= i) begin
              break;
            end
            if (at > last && (pick < 0 || (at - target) ** 2 < (pick_at - target) ** 2)) begin
              pick    = m;
              pick_at = at;
            end
          end
          if (pick >= 0) begin
            hits++;
            miss += (pick_at - target) ** 2;
            trial.push_back(pick);
            next = pick + READ_EDGES;
          end
        end
        last = i;
      end
      if (hits > best_hits || (hits == best_hits && miss < best_miss)) begin
        best_hits  = hits;
        best_miss  = miss;
        shift      = d;
        sweep_plan = trial;
      end
    end
  endtask

  task automatic run_busy();
    realtime     phase;
    bit          found;
    int          header_lead;
    int          span;
    int          shift;
    int          edges;
    int          tiles;
    int          gaps;
    int          total;
    int          offset;
    int          code;
    int          last;
    string       note;

    load_case("edge");
    if (case_tiles != 1 || in_mem[0][18] !== 1'b1) begin
      fatal("case edge must be a single row-start tile");
    end
    program_case();
    phase       = 0.0;
    header_lead = 0;
    span        = 0;
    edges       = 0;
    tiles       = 0;
    total       = 0;
    gaps        = 0;

    do begin
      shift = 0;
      if (tiles > 0) begin
        busy_plan(span, header_lead, edges, shift);
      end

      // anchor at the phase of the first tile
      found = 1'b0;
      for (int i = 0; i < 1000 && !found; i++) begin
        @(negedge reg_clk);
        found = tiles == 0 || (reg_clk_phase() - phase) ** 2 < 1.0e-7;
      end
      if (!found) begin
        fatal("no reg_clk edge at the phase of the first tile within 1000 cycles");
      end
      phase        = reg_clk_phase();
      sweep_anchor = cycle;
      sweep_edge   = 0;
      sweep_header = 0;
      sweep_on     = 1'b1;

      // reads against the tile
      sweep_reads = 0;
      expect_outputs();
      in_abort = 1'b0;
      fork
        begin
          wait_clk(SWEEP_LEAD + shift);
          drive_input(0, in_beats);
        end
        if (tiles == 0) begin
          while (out_total - out_first < out_beats) begin
            busy_read();
          end
        end else begin
          foreach (sweep_plan[i]) begin
            while (sweep_edge < sweep_plan[i]) @(negedge reg_clk);
            busy_read();
          end
        end
      join
      wait_case_done();
      sweep_on = 1'b0;
      edges    = sweep_edge;

      // Reads are merged over tiles, so every tile must keep the timing
      // of the first.
      if (sweep_header <= sweep_anchor) begin
        fatal($sformatf("no header transfer seen in tile %0d", tiles));
      end
      if (tiles == 0) begin
        header_lead = int'(sweep_header - sweep_anchor);
        span        = int'(tile_done[0] - sweep_header);
        if (span + 2 > SWEEP_CYCLES) begin
          fatal($sformatf("tile takes %0d cycles, more than the sweep holds", span));
        end
        foreach (sweep_seen[i]) sweep_seen[i] = -1;
        sweep_seen[0]        = SWEEP_OUTSIDE;
        sweep_seen[span + 1] = SWEEP_OUTSIDE;
      end else if (tile_done[0] - sweep_header != span) begin
        fatal($sformatf("tile %0d takes %0d cycles from header to last beat, tile 0 took %0d",
                        tiles, tile_done[0] - sweep_header, span));
      end

      // judge and merge
      for (int i = 0; i < sweep_reads; i++) begin
        offset = int'(sweep_read_at[i] - sweep_header);
        if (offset >= 1 && offset <= span) begin
          code = {sweep_read_value[i][10:8], sweep_read_value[i][10:8] == 3'b000 && sweep_valid[sweep_read_at[i] - sweep_anchor]};
          if (code == 0) begin
            fail($sformatf("tile %0d: STATUS read in cycle %0d, %0d cycles after the header transfer, returns %h (busy bits 000) with the tile in the engine and m_axis_tvalid low",
                           tiles, sweep_read_at[i], offset, sweep_read_value[i]));
          end
          if (sweep_seen[offset] >= 0 && sweep_seen[offset] != code) begin
            fail($sformatf("reads %0d cycles after the header transfer differ between tiles", offset));
          end
          sweep_seen[offset] = code;
        end
      end
      total += sweep_reads;
      tiles++;
      gaps = busy_gaps(span);
      $display("busy sweep tile %0d: header shift %0d, %0d reads, %0d changes of the busy bits still open", tiles - 1, shift, sweep_reads, gaps);
    end while (gaps > 0 && tiles < SWEEP_TILES);

    if (gaps > 0) begin
      fail($sformatf("%0d changes of the busy bits not pinned to one cycle after %0d tiles", gaps, tiles));
    end

    // changes as seen from the header transfer
    $display("busy sweep: %0d reads over %0d tiles, last output beat %0d cycles after the header transfer", total, tiles, span);
    last = 0;
    for (int i = 1; i <= span; i++) begin
      if (sweep_seen[i] >= 0) begin
        if (sweep_seen[i] != sweep_seen[last]) begin
          note = sweep_seen[i][0] ? ", m_axis_tvalid high" : "";
          $display("  from cycle %0d: busy bits %b%s", i, sweep_seen[i][3:1], note);
        end
        last = i;
      end
    end
    check_idle(tiles, "busy");
  endtask

  // ===============================================================
  // Run translate
  // ===============================================================
  task automatic run_translate();
    int tiles;
    load_case("shift_int");
    program_case();
    play_case();
    tiles = case_tiles;

    load_case("shift_sub");
    program_case();
    play_case();
    tiles += case_tiles;

    load_case("far_corner");
    program_case();
    play_case();
    tiles += case_tiles;

    load_case("ramp");
    program_case();
    play_case();
    tiles += case_tiles;

    load_case("edge");
    if (info[4] != 32'h0) begin
      fail("case edge must write ALPHA2 as 0");
    end
    program_case();
    play_case();
    tiles += case_tiles;
    check_idle(tiles, "translate");
  endtask

  // ===============================================================
  // Run resync
  // ===============================================================
  // The source is not reset. It sends the rest of the tile and of its
  // tile row, which the port must discard up to the next row start.
  task automatic run_resync();
    int          hit_tile;
    int          row_tile;
    int          reset_beat;
    int          discarded;
    logic [31:0] rdata;

    load_case("workload");
    if (info[3] != LAMBDA_RESET || info[4] != ALPHA2_RESET) begin
      fatal("case workload must use the reset values of LAMBDA and ALPHA2");
    end
    hit_tile = 3;
    void'($value$plusargs("hit_tile=%d", hit_tile));
    row_tile = -1;
    for (int tile = hit_tile + 1; tile < case_tiles; tile++) begin
      if (row_tile < 0 && in_mem[header_at[tile]][18]) begin
        row_tile = tile;
      end
    end
    if (hit_tile < 1 || row_tile < hit_tile + 2) begin
      fatal($sformatf("case workload has no whole tile to discard after tile %0d", hit_tile));
    end
    reset_beat = header_at[hit_tile] + 200;

    // A slow sink keeps an output tile in flight when the reset hits.
    ready_percent = 50;
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        while (in_pos < reset_beat) @(posedge clk);
        $display("core reset asserted with input at beat %0d of tile %0d and output at beat %0d",
                 in_pos - header_at[hit_tile], hit_tile, out_total - out_first);
        stable_check = 1'b0;
        core_reset_assert();
        wait_clk(4);
        for (int i = 0; i < 26; i++) begin
          @(posedge clk);
          if (s_axis_tready || m_axis_tvalid) begin
            fail("s_axis_tready or m_axis_tvalid high during core reset");
          end
        end
        core_reset_release();

        // Only the tiles from the row start give output.
        out_first    = out_total;
        out_skip     = row_tile * TILE_BEATS_OUT;
        out_beats    = (case_tiles - row_tile) * TILE_BEATS_OUT;
        stable_check = 1'b1;

        fork
          begin
            for (int i = 0; i < 4 && !s_axis_tready; i++) @(posedge clk);
            if (!s_axis_tready) begin
              fail("s_axis_tready did not rise within 4 cycles of core reset");
            end
            discarded = 0;
            while (in_pos < header_at[row_tile]) begin
              @(posedge clk);
              if (in_pos < header_at[row_tile] && s_axis_tvalid) begin
                if (!s_axis_tready) begin
                  fail($sformatf("s_axis_tready low while beat %0d is discarded", in_pos));
                end
                discarded++;
              end
            end
            $display("%0d beats discarded before the row start of tile %0d", discarded, row_tile);
          end
          begin
            while (in_pos <= reset_beat) @(posedge clk);
            reg_read(ADDR_STATUS, rdata);
            if (in_pos > header_at[row_tile]) begin
              fatal("STATUS was read too late to see the port discard");
            end
            $display("STATUS reads %h while the port discards", rdata);
            if (rdata[11] !== 1'b1 || rdata[1:0] !== 2'b00) begin
              fail($sformatf("STATUS reads %h while the port discards, expected resync set and no error", rdata));
            end
            while (in_pos <= header_at[row_tile]) @(posedge clk);
            reg_expect(ADDR_STATUS, 32'h0000_0803, 32'h0, "resync after the row start");
          end
        join
      end
    join
    wait_case_done();
    check_idle(case_tiles - row_tile, "resync");
  endtask

  // ===============================================================
  // Run settings
  // ===============================================================
  // LAMBDA and ALPHA2 change for tile N + 1. They are written once
  // while tile N searches and once while it loads. Either way tile N
  // keeps the values captured with its header.
  task automatic run_settings();
    int          change_tile;
    int          written_at;
    logic [31:0] lambda;
    logic [31:0] alpha2;
    logic [31:0] rdata;

    load_case("settings");
    if (info[8] != 32'd1) begin
      fatal("case settings must hold exactly one change of settings");
    end
    change_tile = int'(info[9]);
    lambda      = info[10];
    alpha2      = info[11];
    if (change_tile < 1 || change_tile >= case_tiles) begin
      fatal($sformatf("case settings changes at tile %0d of %0d", change_tile, case_tiles));
    end

    // written after the last beat of tile N
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    drive_input(0, header_at[change_tile]);
    reg_write(ADDR_LAMBDA, lambda);
    reg_write(ADDR_ALPHA2, alpha2);
    reg_read(ADDR_STATUS, rdata);
    $display("settings written after the last beat of tile %0d, STATUS %h", change_tile - 1, rdata);
    drive_input(header_at[change_tile], in_beats);
    wait_case_done();

    // written after the header of tile N
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    in_pos   = 0;
    fork
      drive_input(0, header_at[change_tile]);
      begin
        while (in_pos <= header_at[change_tile - 1]) @(posedge clk);
        reg_write(ADDR_LAMBDA, lambda);
        reg_write(ADDR_ALPHA2, alpha2);
        written_at = in_pos - header_at[change_tile - 1];
      end
    join
    $display("settings acknowledged at beat %0d of tile %0d", written_at, change_tile - 1);
    if (written_at < 1 || written_at >= header_at[change_tile] - header_at[change_tile - 1]) begin
      fail("the writes were not acknowledged while tile N loaded");
    end
    drive_input(header_at[change_tile], in_beats);
    wait_case_done();
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, {28'd0, lambda[3:0]}, "LAMBDA after the case");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, alpha2_stored(alpha2), "ALPHA2 after the case");
    check_idle(2 * case_tiles, "settings");
  endtask

  // ===============================================================
  // Run header_settings
  // ===============================================================
  // Writes made after a header has been transferred reach only the
  // tiles behind it, however long that header waits in the engine.
  task automatic run_header_settings();
    int          change_tile;
    int          held_tile;
    int          stalled;
    int          tiles;
    logic [31:0] header;
    logic [31:0] rdata;

    reg_read(ADDR_TILES, rdata);
    tiles = int'(rdata);

    // output held until the input stops in tile N - 1
    load_case("header_settings");
    if (info[8] != 32'd1) begin
      fatal("case header_settings must hold exactly one change of settings");
    end
    change_tile = int'(info[9]);
    program_case();
    ready_percent = 0;
    expect_outputs();
    in_abort = 1'b0;
    in_pos   = 0;
    fork
      drive_input(0, in_beats);
      begin
        while (in_pos <= header_at[change_tile - 1]) @(posedge clk);

        // The load can stall for up to a tile time while earlier tiles
        // are worked on, so only a longer stall counts as a stop.
        stalled = 0;
        while (stalled < 2 * TILE_CYCLES && in_pos < header_at[change_tile]) begin
          @(posedge clk);
          stalled = (s_axis_tvalid && !s_axis_tready) ? stalled + 1 : 0;
        end
        held_tile = 0;
        while (held_tile + 1 < case_tiles && header_at[held_tile + 1] < in_pos) begin
          held_tile++;
        end
        $display("input stopped at beat %0d of tile %0d", in_pos - header_at[held_tile], held_tile);
        if (held_tile != change_tile - 1) begin
          fatal($sformatf("the input stops in tile %0d, not in tile %0d as the case needs", held_tile, change_tile - 1));
        end
        header = in_mem[header_at[held_tile]][31:0];
        reg_expect(ADDR_HEADER, 32'hFFFF_FFFF, {11'd0, header[20:0]}, "HEADER after the header was transferred");

        // written long after the header, so the held tile keeps the old values
        reg_write(ADDR_LAMBDA, info[10]);
        reg_write(ADDR_ALPHA2, info[11]);
        if (in_pos >= header_at[change_tile]) begin
          fail($sformatf("the header of tile %0d was offered before the writes were acknowledged", change_tile));
        end
        ready_percent = 100;
      end
    join
    wait_case_done();
    tiles += case_tiles;
    check_idle(tiles, "header_settings");

    // new settings as each header is transferred, with a slow output
    load_case("header_pace");
    program_case();
    ready_period = 5;
    expect_outputs();
    in_abort = 1'b0;
    in_pos   = 0;
    fork
      drive_input(0, in_beats);
      for (int change = 0; change < int'(info[8]); change++) begin
        change_tile = int'(info[9 + 3 * change]);
        while (in_pos <= header_at[change_tile - 1]) @(posedge clk);
        reg_write(ADDR_LAMBDA, info[10 + 3 * change]);
        reg_write(ADDR_ALPHA2, info[11 + 3 * change]);
        if (in_pos >= header_at[change_tile]) begin
          fail($sformatf("the header of tile %0d was offered before its settings were acknowledged", change_tile));
        end
      end
    join
    wait_case_done();
    ready_period = 0;
    tiles += case_tiles;
    check_idle(tiles, "header_settings");
  endtask

  // ===============================================================
  // Run test_mode
  // ===============================================================
  task automatic hold_test_mode(input int cycles, input string what);
    @(negedge clk);
    stable_check = 1'b0;
    test_mode    = 1'b1;
    reg_raise(1'b0, ADDR_ID, 32'h0);
    wait_clk(2);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (s_axis_tready || m_axis_tvalid || reg_ack) begin
        fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b, reg_ack %b in test mode",
                       what, s_axis_tready, m_axis_tvalid, reg_ack));
      end
      @(negedge clk);
      if (i >= cycles / 2) begin
        in_rng  = xorshift(in_rng);
        scan_en = 1'b1;
        scan_in = in_rng[7:0];
      end
    end

    // Both resets are applied before leaving test mode, because the
    // shift left the registers scrambled.
    in_abort = 1'b1;
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    wait_clk(16);
    scan_en   = 1'b0;
    scan_in   = 8'h0;
    test_mode = 1'b0;
    wait_clk(16);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_release();
    wait_clk(8);
    out_beats    = out_total - out_first;
    stable_check = 1'b1;
  endtask

  // Test mode with scan_en low and no shift, so the registers keep
  // their values. The core reset pin is pulsed from cycle reset_at
  // when it is not negative.
  task automatic pass_test_mode(input int cycles, input int reset_at, input string what);
    @(negedge clk);
    stable_check = 1'b0;
    test_mode    = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (s_axis_tready || m_axis_tvalid || reg_ack) begin
        fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b, reg_ack %b in test mode",
                       what, s_axis_tready, m_axis_tvalid, reg_ack));
      end
      @(negedge clk);
      rst_n = !(reset_at >= 0 && i >= reset_at && i < reset_at + 4);
    end
    test_mode    = 1'b0;
    stable_check = 1'b1;
  endtask

  task automatic run_test_mode();
    logic [31:0] rdata;

    // registers kept with both resets high
    reg_write(ADDR_LAMBDA, 32'h9);
    reg_write(ADDR_ALPHA2, 32'h1234);
    pass_test_mode(40, -1, "resets high");
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'h9, "LAMBDA after test mode with rst_n high");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, 32'h1234, "ALPHA2 after test mode with rst_n high");

    // write raised in test mode
    fork
      pass_test_mode(80, -1, "write pending");
      begin
        wait_clk(4);
        @(negedge reg_clk);
        reg_raise(1'b1, ADDR_LAMBDA, 32'h5);
      end
    join
    reg_finish(rdata);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, 32'h5, "write raised in test mode");

    // The read goes to ALPHA2 because the last read returned LAMBDA,
    // so a read that is not made cannot pass on the value it holds.
    fork
      pass_test_mode(80, -1, "read pending");
      begin
        wait_clk(4);
        @(negedge reg_clk);
        reg_raise(1'b0, ADDR_ALPHA2, 32'h0);
      end
    join
    reg_finish(rdata);
    if (rdata !== 32'h1234) begin
      fail($sformatf("read raised in test mode returns %h, expected 1234", rdata));
    end

    // A write acknowledged before test mode is cleared by a core reset
    // from the pin. It must not be made again when test mode ends with
    // the request still high.
    @(negedge reg_clk);
    reg_raise(1'b1, ADDR_LAMBDA, 32'hC);
    reg_wait_ack(1'b1, "rise of write before test mode");
    pass_test_mode(40, 8, "core reset with a write taken");
    reg_finish(rdata);
    reg_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "write taken before a core reset in test mode");
    reg_expect(ADDR_ALPHA2, 32'hFFFF_FFFF, ALPHA2_RESET, "ALPHA2 after a core reset in test mode");

    load_case("noseed");
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        while (in_pos < 20) @(posedge clk);
        hold_test_mode(200, "while loading");
      end
    join

    load_case("noseed");
    program_case();
    expect_outputs();
    in_abort = 1'b0;
    fork
      drive_input(0, in_beats);
      begin
        wait_outputs(64, 20000);
        hold_test_mode(200, "while sending");
      end
    join

    load_case("noseed");
    program_case();
    play_case();
    check_idle(case_tiles, "test_mode");
  endtask

  // ===============================================================
  // Main
  // ===============================================================
  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    stable_check  = 1'b0;
    in_pos        = 0;
    in_abort      = 1'b0;
    gap_mode      = 0;
    gap_percent   = 0;
    in_rng        = 32'h9E37_79B9 ^ seed;
    out_first     = 0;
    out_skip      = 0;
    out_beats     = 0;
    ready_percent = 100;
    ready_period  = 0;
    hold_at_beat  = -1;
    hold_cycles   = 0;

    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 128'h0;
    s_axis_tuser  = 3'h0;
    s_axis_tlast  = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = 12'h0;
    reg_wdata     = 32'h0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'h0;

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    clocks_on = 1'b1;
    power_on_reset();

    case (test_name)
      "workload":        run_workload();
      "stall":           run_stall();
      "gaps":            run_gaps();
      "malformed":       run_malformed();
      "core_reset":      run_core_reset();
      "port_reset":      run_port_reset();
      "busy":            run_busy();
      "registers": begin
        run_registers();
        run_busy();
      end
      "translate":       run_translate();
      "test_mode":       run_test_mode();
      "resync":          run_resync();
      "header_settings": run_header_settings();
      "settings": begin
        run_settings();
        run_header_settings();
      end
      default:           fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
