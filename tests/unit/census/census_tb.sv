// ---------------------------------------------------------------
// census_tb.sv  census unit against model memory images
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module census_tb;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------

  localparam int MAX_BEATS = 4000;
  localparam int TILES     = 5;

  string vectors;
  int    gaps;
  int    reset_at;
  int    seed;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         tile_start = 1'b0;
  logic         row_start = 1'b0;
  logic [1:0]   slot3 = 2'd0;
  logic [1:0]   slot4 = 2'd0;
  logic         cur_half = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ref = 1'b0;
  logic [9:0]   pix_index = 10'd0;
  logic [127:0] pix_data = 128'd0;
  logic         pix_ready;
  logic         census_done;
  logic [5:0]   rc_ce;
  logic [5:0]   rc_we;
  logic [47:0]  rc_addr;
  logic [767:0] rc_wdata;
  logic         cc_ce;
  logic         cc_we;
  logic [7:0]   cc_addr;
  logic [127:0] cc_wdata;
  logic [1:0]   rp_ce;
  logic [1:0]   rp_we;
  logic [15:0]  rp_addr;
  logic [255:0] rp_wdata;
  logic         cp_ce;
  logic         cp_we;
  logic [7:0]   cp_addr;
  logic [63:0]  cp_wdata;

  always #0.5 clk = ~clk;

  ofe_census dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .tile_start  (tile_start),
    .row_start   (row_start),
    .slot3       (slot3),
    .slot4       (slot4),
    .cur_half    (cur_half),
    .pix_valid   (pix_valid),
    .pix_ref     (pix_ref),
    .pix_index   (pix_index),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .census_done (census_done),
    .rc_ce       (rc_ce),
    .rc_we       (rc_we),
    .rc_addr     (rc_addr),
    .rc_wdata    (rc_wdata),
    .cc_ce       (cc_ce),
    .cc_we       (cc_we),
    .cc_addr     (cc_addr),
    .cc_wdata    (cc_wdata),
    .rp_ce       (rp_ce),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .cp_ce       (cp_ce),
    .cp_we       (cp_we),
    .cp_addr     (cp_addr),
    .cp_wdata    (cp_wdata)
  );

  // ---------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------

  logic [127:0] ref_census [6][256];
  logic [127:0] ref_pixels [2][256];
  logic [127:0] cur_census [256];
  logic [63:0]  cur_pixels [256];
  logic [127:0] actual_128 [256];
  logic [127:0] expect_128 [256];
  logic [63:0]  expect_64 [256];
  int           errors = 0;
  int           writes_rc = 0;
  int           writes_cc = 0;
  int           writes_rp = 0;
  int           writes_cp = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 6; bank++) begin
        if (rc_ce[bank]) begin
          ref_census[bank][rc_addr[8*bank +: 8]] <= rc_wdata[128*bank +: 128];
          writes_rc++;
          if (!rc_we[bank]) begin
            $display("BENCH FAIL read of ref census bank %0d", bank);
            errors++;
          end
        end
      end
      if (!(rc_ce == 6'd0 || $countones(rc_ce) == 2)) begin
        $display("BENCH FAIL ref census enables %b", rc_ce);
        errors++;
      end
      if (cc_ce) begin
        cur_census[cc_addr] <= cc_wdata;
        writes_cc++;
      end
      for (int macro = 0; macro < 2; macro++) begin
        if (rp_ce[macro]) begin
          ref_pixels[macro][rp_addr[8*macro +: 8]] <= rp_wdata[128*macro +: 128];
          writes_rp++;
        end
      end
      if (rp_ce == 2'b11) begin
        $display("BENCH FAIL both reference pixel macros written");
        errors++;
      end
      if (cp_ce) begin
        cur_pixels[cp_addr] <= cp_wdata;
        writes_cp++;
      end
      if ((cc_ce && !cc_we) || (cp_ce && !cp_we) || (rp_ce != rp_we)) begin
        $display("BENCH FAIL read request from the census");
        errors++;
      end
    end
  end

  task automatic compare_128(string name, int tile);
    $readmemh($sformatf("%s/%s_%0d.hex", vectors, name, tile), expect_128);
    for (int address = 0; address < 256; address++) begin
      if (actual_128[address] !== expect_128[address]) begin
        if (errors < 20) begin
          $display("BENCH FAIL tile %0d %s[%0d] = %h, expected %h", tile, name, address, actual_128[address], expect_128[address]);
        end
        errors++;
      end
    end
  endtask

  task automatic compare_all(int tile);
    for (int bank = 0; bank < 6; bank++) begin
      for (int address = 0; address < 256; address++) actual_128[address] = ref_census[bank][address];
      compare_128($sformatf("rc%0d", bank), tile);
    end
    for (int macro = 0; macro < 2; macro++) begin
      for (int address = 0; address < 256; address++) actual_128[address] = ref_pixels[macro][address];
      compare_128($sformatf("rp%0d", macro), tile);
    end
    for (int address = 0; address < 256; address++) actual_128[address] = cur_census[address];
    compare_128("cc", tile);
    $readmemh($sformatf("%s/cp_%0d.hex", vectors, tile), expect_64);
    for (int address = 0; address < 256; address++) begin
      if (cur_pixels[address] !== expect_64[address]) begin
        if (errors < 20) begin
          $display("BENCH FAIL tile %0d cp[%0d] = %h, expected %h", tile, address, cur_pixels[address], expect_64[address]);
        end
        errors++;
      end
    end
  endtask

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && (^{pix_ready, census_done, rc_ce, rc_we, cc_ce, cc_we, rp_ce, rp_we, cp_ce, cp_we}) === 1'bx) begin
      $display("BENCH FAIL unknown control output");
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  logic [127:0] beats [MAX_BEATS];
  logic [79:0]  tiles [TILES];
  int           done_count = 0;

  always @(posedge clk) begin
    if (!rst && census_done) begin
      done_count++;
    end
  end

  task automatic send_tile(int tile, int first, int stop_after, output int cycles);
    int count;
    int sent;
    bit accepted;
    int start;
    count      = int'(tiles[tile][15:0]);
    row_start  = tiles[tile][64];
    slot3      = tiles[tile][49:48];
    slot4      = tiles[tile][33:32];
    cur_half   = tiles[tile][16];
    tile_start = 1'b1;
    @(posedge clk);
    #0.1;
    start      = $time;
    tile_start = 1'b0;
    row_start  = 1'bx;
    slot3      = 2'bxx;
    slot4      = 2'bxx;
    cur_half   = 1'bx;
    sent       = 0;
    while (sent < count && sent < stop_after) begin
      pix_valid = gaps == 0 || $urandom_range(3) != 0;
      pix_ref   = sent >= 120;
      pix_index = 10'(sent >= 120 ? sent - 120 : sent);
      pix_data  = beats[first + sent];
      #0.2;
      accepted  = pix_valid && pix_ready;
      @(posedge clk);
      if (accepted) begin
        sent++;
      end
      #0.1;
    end
    pix_valid = 1'b0;
    pix_data  = 128'bx;
    cycles    = 0;
    if (sent == count) begin
      while (done_count == tile) begin
        @(posedge clk);
        #0.1;
      end
      cycles = int'($time) - start;
    end
  endtask

  initial begin
    int first;
    int cycles;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/census/vectors";
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/tiles.hex"}, tiles);
    for (int address = 0; address < 256; address++) begin
      for (int bank = 0; bank < 6; bank++) ref_census[bank][address] = 128'd0;
      ref_pixels[0][address] = 128'd0;
      ref_pixels[1][address] = 128'd0;
      cur_census[address]    = 128'd0;
      cur_pixels[address]    = 64'd0;
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Core reset in the middle of the first tile, then the tile again
    if (reset_at > 0) begin
      send_tile(0, 0, reset_at, cycles);
      rst = 1'b1;
      @(posedge clk);
      #0.1;
      if (pix_ready) begin
        $display("BENCH FAIL pix_ready high in reset");
        errors++;
      end
      rst = 1'b0;
    end

    first = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      send_tile(tile, first, MAX_BEATS, cycles);
      first += int'(tiles[tile][15:0]);
      $display("tile %0d row_start %0d: %0d cycles from tile_start to census_done", tile, tiles[tile][64], cycles);
      repeat (3) @(posedge clk);
      #0.1;
      if (done_count != tile + 1) begin
        $display("BENCH FAIL %0d census_done pulses after tile %0d", done_count, tile);
        errors++;
      end
      compare_all(tile);
    end

    $display("writes rc %0d cc %0d rp %0d cp %0d", writes_rc, writes_cc, writes_rp, writes_cp);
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
