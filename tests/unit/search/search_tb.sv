// ---------------------------------------------------------------
// search_tb.sv  seed unit and cost array against the model
// ---------------------------------------------------------------

`timescale 1ns/1ps

module search_tb;

  parameter int LANES = 5;

  localparam int TILES = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  logic [127:0] reference_words [TILES*1536];
  logic [127:0] current_words [TILES*256];
  logic [127:0] beat_words [TILES*20];
  logic [31:0]  settings [TILES];
  logic [31:0]  expected [TILES*64];
  logic [50:0]  expected_rows [TILES*960];
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/search/vectors";
    $readmemh({vectors, "/reference.hex"}, reference_words);
    $readmemh({vectors, "/current.hex"}, current_words);
    $readmemh({vectors, "/beats.hex"}, beat_words);
    $readmemh({vectors, "/settings.hex"}, settings);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/rows.hex"}, expected_rows);
  end

  // ---------------------------------------------------------------
  // Units and memories
  // ---------------------------------------------------------------

  logic         search_start = 1'b0;
  logic [3:0]   lambda = 4'd0;
  logic         row_start = 1'b0;
  logic         coarse_present = 1'b0;
  logic         prev_present = 1'b0;
  logic [1:0]   slot3 = 2'd0;
  logic         search_done;
  logic [5:0]   search_rc_ce;
  logic [47:0]  search_rc_addr;
  logic [767:0] rc_rdata;
  logic         search_cc_ce;
  logic [7:0]   search_cc_addr;
  logic [127:0] cc_rdata;
  logic         vec_we;
  logic [5:0]   vec_block;
  logic [31:0]  vec_value;

  logic         vec_valid = 1'b0;
  logic         vec_prev = 1'b0;
  logic [3:0]   vec_index = 4'd0;
  logic [127:0] vec_data = '0;

  logic [5:0] seed_block;
  logic       seed_coarse_on;
  logic       seed_prev_on;
  logic       seed_coarse_valid;
  logic [6:0] seed_coarse_x;
  logic [5:0] seed_coarse_y;
  logic [6:0] seed_prev_x;
  logic [5:0] seed_prev_y;
  logic       seed_left_valid;
  logic [6:0] seed_left_x;
  logic [5:0] seed_left_y;
  logic       left_clear;
  logic       left_we;
  logic [2:0] left_row;
  logic [6:0] left_u;
  logic [6:0] left_v;

  ofe_seed u_seed (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .vec_valid         (vec_valid),
    .vec_prev          (vec_prev),
    .vec_index         (vec_index),
    .vec_data          (vec_data),
    .seed_block        (seed_block),
    .seed_coarse_on    (seed_coarse_on),
    .seed_prev_on      (seed_prev_on),
    .seed_coarse_valid (seed_coarse_valid),
    .seed_coarse_x     (seed_coarse_x),
    .seed_coarse_y     (seed_coarse_y),
    .seed_prev_x       (seed_prev_x),
    .seed_prev_y       (seed_prev_y),
    .seed_left_valid   (seed_left_valid),
    .seed_left_x       (seed_left_x),
    .seed_left_y       (seed_left_y),
    .left_clear        (left_clear),
    .left_we           (left_we),
    .left_row          (left_row),
    .left_u            (left_u),
    .left_v            (left_v)
  );

  ofe_cost_array #(
    .LANES (LANES)
  ) u_cost_array (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .search_start      (search_start),
    .lambda            (lambda),
    .row_start         (row_start),
    .coarse_present    (coarse_present),
    .prev_present      (prev_present),
    .slot3             (slot3),
    .search_done       (search_done),
    .rc_ce             (search_rc_ce),
    .rc_addr           (search_rc_addr),
    .rc_rdata          (rc_rdata),
    .cc_ce             (search_cc_ce),
    .cc_addr           (search_cc_addr),
    .cc_rdata          (cc_rdata),
    .vec_we            (vec_we),
    .vec_block         (vec_block),
    .vec_value         (vec_value),
    .seed_block        (seed_block),
    .seed_coarse_on    (seed_coarse_on),
    .seed_prev_on      (seed_prev_on),
    .seed_coarse_valid (seed_coarse_valid),
    .seed_coarse_x     (seed_coarse_x),
    .seed_coarse_y     (seed_coarse_y),
    .seed_prev_x       (seed_prev_x),
    .seed_prev_y       (seed_prev_y),
    .seed_left_valid   (seed_left_valid),
    .seed_left_x       (seed_left_x),
    .seed_left_y       (seed_left_y),
    .left_clear        (left_clear),
    .left_we           (left_we),
    .left_row          (left_row),
    .left_u            (left_u),
    .left_v            (left_v)
  );

  // Loader port, muxed as in the top level
  logic         load_ce = 1'b0;
  logic [2:0]   load_bank = 3'd0;
  logic [7:0]   load_addr = 8'd0;
  logic [127:0] load_data = '0;

  for (genvar b = 0; b < 6; b++) begin : g_bank
    logic bank_load;

    assign bank_load = load_ce & (load_bank == 3'(b));

    ofe_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_load | search_rc_ce[b]),
      .we    (bank_load),
      .addr  (bank_load ? load_addr : search_rc_addr[8*b +: 8]),
      .wdata (load_data),
      .rdata (rc_rdata[128*b +: 128])
    );
  end

  logic current_load;

  assign current_load = load_ce & (load_bank == 3'd6);

  ofe_sram_256x128 u_current (
    .clk   (clk),
    .ce    (current_load | search_cc_ce),
    .we    (current_load),
    .addr  (current_load ? load_addr : search_cc_addr),
    .wdata (load_data),
    .rdata (cc_rdata)
  );

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  int errors = 0;
  int tile = 0;
  int next_block = 0;
  int cycle = 0;
  int last_vector = 0;
  int longest_gap = 0;
  int searching = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst && (search_rc_ce !== 6'd0) && load_ce) begin
      $display("ERROR cycle %0d: search read while loading", cycle);
      errors <= errors + 1;
    end

    if (!rst && (search_rc_ce !== 6'd0) && (search_rc_ce !== 6'h3f)) begin
      $display("ERROR cycle %0d: partial bank read %b", cycle, search_rc_ce);
      errors <= errors + 1;
    end

    if (!rst && vec_we) begin
      if (!searching) begin
        $display("ERROR cycle %0d: vector outside a search", cycle);
        errors <= errors + 1;
      end else if (vec_block !== 6'(next_block)) begin
        $display("ERROR tile %0d: block %0d written, %0d expected", tile, vec_block, next_block);
        errors <= errors + 1;
      end else if (vec_value !== expected[64*tile + next_block]) begin
        $display("ERROR tile %0d block %0d: vector %08x, model %08x", tile, next_block, vec_value,
                 expected[64*tile + next_block]);
        errors <= errors + 1;
      end
      if (next_block > 1 && cycle - last_vector > longest_gap)
        longest_gap <= cycle - last_vector;
      last_vector <= cycle;
      next_block <= next_block + 1;
    end
  end

  // Every candidate cost, row by row in search order
  int   next_row = 0;
  logic check_rows = 1'b0;
  logic [50:0] row_seen;

  always_comb begin
    row_seen = {u_cost_array.row_present, 50'd0};
    for (int c = 0; c < 5; c++)
      row_seen[10*c +: 10] = u_cost_array.row_present ? u_cost_array.row_cost[c] : 10'd0;
  end

  always @(posedge clk)
    if (!rst && check_rows && u_cost_array.row_emit) begin
      if (row_seen !== expected_rows[960*tile + next_row]) begin
        $display("ERROR tile %0d block %0d seed %0d row %0d: costs %013x, model %013x", tile, next_row / 15,
                 (next_row / 5) % 3, next_row % 5, row_seen, expected_rows[960*tile + next_row]);
        errors <= errors + 1;
      end
      next_row <= next_row + 1;
    end

  // No control output is unknown once reset has acted
  always @(posedge clk)
    if (cycle > 2 && ((^{search_done, vec_we, search_rc_ce, search_cc_ce, left_we, left_clear}) === 1'bx)) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors <= errors + 1;
    end

  // ---------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------

  // Inputs change on the falling edge. A gated clock edge follows the
  // rising edge by a delta, so inputs driven on that edge would race it.

  task automatic load_tile(input int t);
    for (int b = 0; b < 6; b++)
      for (int a = 0; a < 256; a++) begin
        load_ce <= 1'b1;
        load_bank <= 3'(b);
        load_addr <= 8'(a);
        load_data <= reference_words[1536*t + 256*b + a];
        @(negedge clk);
      end
    for (int a = 0; a < 256; a++) begin
      load_ce <= 1'b1;
      load_bank <= 3'd6;
      load_addr <= 8'(a);
      load_data <= current_words[256*t + a];
      @(negedge clk);
    end
    load_ce <= 1'b0;
    load_beats(t);
  endtask

  task automatic load_beats(input int t);
    for (int n = 0; n < 20; n++) begin
      vec_valid <= 1'b1;
      vec_prev <= n >= 4;
      vec_index <= 4'(n >= 4 ? n - 4 : n);
      vec_data <= beat_words[20*t + n];
      @(negedge clk);
    end
    vec_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic apply_settings(input int t);
    lambda <= settings[t][3:0];
    row_start <= settings[t][4];
    coarse_present <= settings[t][5];
    prev_present <= settings[t][6];
    slot3 <= settings[t][8:7];
  endtask

  task automatic run_search(input int t);
    int start_cycle;
    int waited;
    tile = t;
    next_block = 0;
    next_row = 0;
    check_rows = 1'b1;
    longest_gap = 0;
    searching = 1;
    start_cycle = cycle;
    search_start <= 1'b1;
    @(negedge clk);
    search_start <= 1'b0;
    waited = 0;
    while (search_done !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    searching = 0;
    check_rows = 1'b0;
    if (next_row != 960) begin
      $display("ERROR tile %0d: %0d candidate rows scored", t, next_row);
      errors++;
    end
    if (search_done !== 1'b1) begin
      $display("ERROR tile %0d: no search_done", t);
      errors++;
    end else if (next_block != 64) begin
      $display("ERROR tile %0d: %0d vectors before search_done", t, next_block);
      errors++;
    end
    $display("tile %0d search cycles %0d longest block interval %0d", t, cycle - start_cycle, longest_gap);
    repeat (3) @(negedge clk);
  endtask

  // Reset in mid-search. The beat registers take whatever is on vec_data
  // while reset opens their gates, so the tile's beats follow again,
  // starting in the first cycle after reset.
  task automatic reset_search(input int t);
    int quiet;
    searching = 1;
    tile = t;
    next_block = 0;
    search_start <= 1'b1;
    @(negedge clk);
    search_start <= 1'b0;
    repeat (437) @(negedge clk);
    searching = 0;
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    quiet = 1;
    for (int i = 0; i < 2; i++) begin
      if (search_rc_ce !== 6'd0 || search_cc_ce !== 1'b0 || vec_we !== 1'b0 || search_done !== 1'b0)
        quiet = 0;
      @(negedge clk);
    end
    if (!quiet) begin
      $display("ERROR reset: outputs still active in reset");
      errors++;
    end
    rst <= 1'b0;
    load_beats(t);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    for (int t = 0; t < TILES; t++) begin
      load_tile(t);
      apply_settings(t);
      if (settings[t][9]) begin
        reset_search(t);
        run_search(t);
      end else
        run_search(t);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
