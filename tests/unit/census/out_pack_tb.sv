// ---------------------------------------------------------------
// out_pack_tb.sv  output packer order, hold and busy timing
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module out_pack_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_mode = 1'b0;
  logic         out_start = 1'b0;
  logic         out_busy;
  logic         ob_ce;
  logic [7:0]   ob_addr;
  logic [127:0] ob_rdata;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         tile_out_done;

  always #0.5 clk = ~clk;

  ofe_out_pack dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .out_start     (out_start),
    .out_busy      (out_busy),
    .ob_ce         (ob_ce),
    .ob_addr       (ob_addr),
    .ob_rdata      (ob_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tile_out_done (tile_out_done)
  );

  // ---------------------------------------------------------------
  // Flow B
  // ---------------------------------------------------------------

  // Read data is unknown in a cycle that follows no read.
  logic [127:0] flow_b [256];
  int           reads = 0;

  always @(posedge clk) begin
    if (ob_ce) begin
      ob_rdata <= flow_b[ob_addr];
      reads++;
    end else begin
      ob_rdata <= 128'bx;
    end
  end

  // ---------------------------------------------------------------
  // Sink
  // ---------------------------------------------------------------

  logic [63:0] expected [$];
  int          errors = 0;
  int          beats = 0;
  int          done_pulses = 0;
  int          ready_percent = 100;
  bit          was_waiting = 1'b0;
  logic [63:0] held_data;
  bit          expect_done = 1'b0;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("BENCH FAIL %0t %s", $time, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    logic [63:0] head;
    if ((rst || test_mode) && m_axis_tvalid) fail("m_axis_tvalid high in reset or test mode");
    if (rst) begin
      was_waiting = 1'b0;
      expect_done = 1'b0;
    end else begin
      if (tile_out_done !== expect_done) fail("tile_out_done pulse");
      done_pulses += int'(tile_out_done);
      expect_done = 1'b0;
      if (was_waiting && !test_mode && (!m_axis_tvalid || m_axis_tdata !== held_data)) fail("output not held under back-pressure");
      was_waiting = m_axis_tvalid && !m_axis_tready;
      held_data   = m_axis_tdata;
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          head = expected.pop_front();
          if (m_axis_tdata !== head) fail($sformatf("beat %0d data %h, expected %h", beats, m_axis_tdata, head));
        end
        if (m_axis_tlast !== (beats % 512 == 511)) fail($sformatf("m_axis_tlast on beat %0d", beats));
        expect_done = beats % 512 == 511;
        beats++;
      end
    end
  end

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && (^{out_busy, ob_ce, ob_addr, m_axis_tvalid, m_axis_tlast, tile_out_done}) === 1'bx) begin
      fail("unknown control output");
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // ---------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------

  // Starts the packer on new flow B contents, checks out_busy, and overwrites
  // flow B as soon as out_busy falls, as sweep 2 of the next tile may.
  task automatic run_tile(output int busy_cycles);
    int last_read;
    for (int address = 0; address < 256; address++) begin
      flow_b[address] = {$urandom, $urandom, $urandom, $urandom};
      expected.push_back(flow_b[address][63:0]);
      expected.push_back(flow_b[address][127:64]);
    end
    out_start = 1'b1;
    @(posedge clk);
    #0.1;
    out_start   = 1'b0;
    busy_cycles = 0;
    last_read   = -1;
    while (out_busy && busy_cycles < 100000) begin
      if (ob_ce && ob_addr == 8'hFF) last_read = busy_cycles;
      #0.3;
      @(posedge clk);
      #0.1;
      busy_cycles++;
    end
    if (last_read != busy_cycles - 1) fail("out_busy does not fall right after the last read");
    for (int address = 0; address < 256; address++) begin
      flow_b[address] = 128'bx;
    end
  endtask

  task automatic drain;
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (3) @(posedge clk);
    #0.1;
    if (expected.size() != 0) fail("beats not delivered");
  endtask

  initial begin
    string test;
    int    seed;
    int    busy_cycles;
    int    start;
    int    cycles;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    if (test == "rate") begin
      // One beat a cycle with the output always ready
      start = int'($time);
      run_tile(busy_cycles);
      drain();
      cycles = int'($time) - start;
      $display("rate: 512 beats in %0d cycles, out_busy for %0d", cycles, busy_cycles);
      if (cycles > 512 + 8) fail("packer below one beat a cycle");
    end else begin
      ready_percent = 50;
      run_tile(busy_cycles);
      ready_percent = 10;
      run_tile(busy_cycles);
      ready_percent = 80;
      drain();

      // Test mode holds m_axis_tvalid low
      fork
        run_tile(busy_cycles);
        begin
          repeat (100) @(posedge clk);
          #0.2;
          test_mode = 1'b1;
          repeat (10) @(posedge clk);
          #0.2;
          test_mode = 1'b0;
        end
      join
      drain();

      // Core reset in mid-tile, then a new tile from its first beat
      run_tile(busy_cycles);
      repeat (40) @(posedge clk);
      #0.2;
      rst = 1'b1;
      @(posedge clk);
      #0.2;
      rst = 1'b0;
      expected.delete();
      beats = 0;
      if (out_busy || ob_ce) fail("reading after reset");
      run_tile(busy_cycles);
      drain();
      $display("random: %0d beats, %0d tile_out_done pulses", beats, done_pulses);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
