// ---------------------------------------------------------------
// axis_in_tb.sv  input port positions, errors and flow control
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module axis_in_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_mode = 1'b0;
  logic [127:0] s_axis_tdata = 128'd0;
  logic [2:0]   s_axis_tuser = 3'd0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         beat_valid;
  logic         beat_ready = 1'b0;
  logic [2:0]   beat_kind;
  logic [9:0]   beat_index;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         err_type;
  logic         err_last;

  always #0.5 clk = ~clk;

  ofe_axis_in dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .err_type      (err_type),
    .err_last      (err_last)
  );

  // ---------------------------------------------------------------
  // Expected beats
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   kind;
    logic [9:0]   index;
    logic         last;
    logic         bad_type;
    logic         bad_last;
  } beat_t;

  logic [$bits(beat_t)-1:0] expected [$];
  int    errors = 0;
  int    taken = 0;
  int    type_errors_sent = 0;
  int    last_errors_sent = 0;
  int    type_pulses = 0;
  int    last_pulses = 0;
  bit    expect_type = 1'b0;
  bit    expect_last = 1'b0;
  int    ready_percent = 100;
  int    valid_percent = 100;
  int    error_rate = 0;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("BENCH FAIL %0t %s", $time, text);
    end
    errors++;
  endtask

  // Sink and checks, sampled at the edge
  always @(posedge clk) begin
    beat_t head;
    if (rst || test_mode) begin
      if (s_axis_tready) fail("s_axis_tready high in reset or test mode");
    end
    if (rst) begin
      expect_type = 1'b0;
      expect_last = 1'b0;
    end else begin
      if (err_type !== expect_type) fail("err_type pulse");
      if (err_last !== expect_last) fail("err_last pulse");
      type_pulses += int'(err_type);
      last_pulses += int'(err_last);
      expect_type = 1'b0;
      expect_last = 1'b0;
      if (beat_valid && beat_ready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          head = expected.pop_front();
          if (beat_data !== head.data) fail($sformatf("data of beat %0d", taken));
          if (beat_kind !== head.kind || beat_index !== head.index) begin
            fail($sformatf("beat %0d is kind %0d index %0d, expected %0d %0d", taken, beat_kind, beat_index, head.kind, head.index));
          end
          if (beat_last !== head.last) fail($sformatf("beat_last of beat %0d", taken));
          expect_type = head.bad_type;
          expect_last = head.bad_last;
          type_errors_sent += int'(head.bad_type);
          last_errors_sent += int'(head.bad_last);
        end
        taken++;
      end
    end
  end

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && (^{s_axis_tready, beat_valid, beat_kind, beat_index, beat_last, err_type, err_last}) === 1'bx) begin
      fail("unknown control output");
    end
  end

  always @(negedge clk) begin
    beat_ready <= $urandom_range(99) < ready_percent;
  end

  // ---------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------

  task automatic position(input int number, input bit row_start, output logic [2:0] kind, output logic [9:0] index);
    int stripes = row_start ? 648 : 216;
    if (number == 0) begin
      kind  = 3'd0;
      index = 10'd0;
    end else if (number <= 120) begin
      kind  = 3'd1;
      index = 10'(number - 1);
    end else if (number <= 120 + stripes) begin
      kind  = 3'd2;
      index = 10'(number - 121);
    end else if (number <= 124 + stripes) begin
      kind  = 3'd3;
      index = 10'(number - 121 - stripes);
    end else begin
      kind  = 3'd4;
      index = 10'(number - 125 - stripes);
    end
  endtask

  bit abort_tile = 1'b0;
  int sent = 0;

  task automatic send_tile(bit row_start);
    int    count;
    beat_t beat;
    count = row_start ? 789 : 357;
    for (int number = 0; number < count && !abort_tile; number++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      if (number == 0) beat.data[18] = row_start;
      position(number, row_start, beat.kind, beat.index);
      beat.last     = number == count - 1;
      beat.bad_type = $urandom_range(99) < error_rate;
      beat.bad_last = $urandom_range(99) < error_rate;
      s_axis_tdata  = beat.data;
      s_axis_tuser  = beat.bad_type ? beat.kind ^ 3'(1 + $urandom_range(6)) : beat.kind;
      s_axis_tlast  = beat.last ^ beat.bad_last;
      s_axis_tvalid = 1'b0;
      while ($urandom_range(99) >= valid_percent) begin
        @(posedge clk);
        #0.1;
      end
      s_axis_tvalid = 1'b1;
      forever begin
        #0.3;
        if (abort_tile) break;
        if (s_axis_tready) begin
          @(posedge clk);
          break;
        end
        @(posedge clk);
        #0.1;
      end
      if (!abort_tile) begin
        expected.push_back(beat);
        sent++;
        #0.1;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic drain;
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (3) @(posedge clk);
    #0.1;
    if (expected.size() != 0) fail("beats not delivered");
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  initial begin
    string test;
    int    start;
    int    cycles;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Ready rises within 4 cycles of the reset ending, not in the first
    s_axis_tvalid = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    #0.3;
    if (s_axis_tready) fail("s_axis_tready in the first cycle after reset");
    cycles = 0;
    while (!s_axis_tready && cycles < 4) begin
      @(posedge clk);
      #0.3;
      cycles++;
    end
    if (!s_axis_tready) fail("s_axis_tready not up within 4 cycles of reset");
    s_axis_tvalid = 1'b0;
    @(posedge clk);
    #0.1;

    if (test == "rate") begin
      // Input always valid and output always ready: one beat a cycle
      start = int'($time);
      send_tile(1'b1);
      send_tile(1'b0);
      cycles = int'($time) - start;
      drain();
      $display("rate: %0d beats in %0d cycles", sent, cycles);
      if (cycles > sent + 2) fail("input port below one beat a cycle");
    end else begin
      ready_percent = 60;
      valid_percent = 70;
      error_rate    = 3;
      send_tile(1'b1);
      send_tile(1'b0);
      error_rate = 0;
      send_tile(1'b0);

      // Test mode holds ready low without losing a beat
      fork
        send_tile(1'b1);
        begin
          repeat (300) @(posedge clk);
          #0.2;
          test_mode = 1'b1;
          repeat (20) @(posedge clk);
          #0.2;
          test_mode = 1'b0;
        end
      join
      drain();

      // Core reset in mid-tile drops the tile, and the next starts with a header
      fork
        send_tile(1'b0);
        begin
          repeat (150) @(posedge clk);
          #0.2;
          rst        = 1'b1;
          abort_tile = 1'b1;
          repeat (2) @(posedge clk);
          #0.2;
          expected.delete();
          rst = 1'b0;
        end
      join
      abort_tile = 1'b0;
      send_tile(1'b1);
      send_tile(1'b0);
      drain();
      if (type_pulses != type_errors_sent || last_pulses != last_errors_sent) begin
        fail($sformatf("error pulses %0d %0d for %0d %0d sent", type_pulses, last_pulses, type_errors_sent, last_errors_sent));
      end
      $display("random: %0d beats, %0d type and %0d last errors", taken, type_pulses, last_pulses);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
