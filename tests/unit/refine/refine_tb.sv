// ---------------------------------------------------------------
// refine_tb.sv  unit bench of the refinement unit against the model
// ---------------------------------------------------------------

module refine_tb;

  localparam int MaxTiles = 16;
  localparam int TileLimit = 6000;

  // ---- Clock, reset and stimulus ----------------------------------------------

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          back_start = 1'b0;
  logic [1:0]    back_slot4 = '0;
  logic          back_cur_half = 1'b0;
  logic [15:0]   alpha2 = '0;
  logic [2047:0] back_vectors = '0;
  logic          out_busy = 1'b0;
  logic [1:0]    rp_gnt = 2'b11;
  logic          cp_gnt = 1'b1;

  always #5 clk = ~clk;

  logic          pass1_done;
  logic          back_done;
  logic [1:0]    rp_ce;
  logic [15:0]   rp_addr;
  logic [255:0]  rp_rdata;
  logic          cp_ce;
  logic [7:0]    cp_addr;
  logic [63:0]   cp_rdata;
  logic          fa_ce;
  logic          fa_we;
  logic [7:0]    fa_addr;
  logic [127:0]  fa_wdata;
  logic [127:0]  fa_rdata;
  logic          fb_ce;
  logic          fb_we;
  logic [7:0]    fb_addr;
  logic [127:0]  fb_wdata;
  logic [127:0]  fb_rdata;
  logic          gr_ce;
  logic          gr_we;
  logic [7:0]    gr_addr;
  logic [127:0]  gr_wdata;
  logic [127:0]  gr_rdata;

  ofe_refine dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .back_start    (back_start),
    .back_slot4    (back_slot4),
    .back_cur_half (back_cur_half),
    .alpha2        (alpha2),
    .back_vectors  (back_vectors),
    .pass1_done    (pass1_done),
    .back_done     (back_done),
    .out_busy      (out_busy),
    .rp_ce         (rp_ce),
    .rp_addr       (rp_addr),
    .rp_gnt        (rp_gnt),
    .rp_rdata      (rp_rdata),
    .cp_ce         (cp_ce),
    .cp_addr       (cp_addr),
    .cp_gnt        (cp_gnt),
    .cp_rdata      (cp_rdata),
    .fa_ce         (fa_ce),
    .fa_we         (fa_we),
    .fa_addr       (fa_addr),
    .fa_wdata      (fa_wdata),
    .fa_rdata      (fa_rdata),
    .fb_ce         (fb_ce),
    .fb_we         (fb_we),
    .fb_addr       (fb_addr),
    .fb_wdata      (fb_wdata),
    .fb_rdata      (fb_rdata),
    .gr_ce         (gr_ce),
    .gr_we         (gr_we),
    .gr_addr       (gr_addr),
    .gr_wdata      (gr_wdata),
    .gr_rdata      (gr_rdata)
  );

  // ---- Vectors ---------------------------------------------------------------------

  logic [127:0]  ref0_all [MaxTiles*256];
  logic [127:0]  ref1_all [MaxTiles*256];
  logic [63:0]   cur_all [MaxTiles*256];
  logic [2047:0] vectors_all [MaxTiles];
  logic [23:0]   params_all [MaxTiles];
  logic [127:0]  grad_all [MaxTiles*256];
  logic [127:0]  flow1_all [MaxTiles*256];
  logic [127:0]  flow2_all [MaxTiles*256];
  logic [127:0]  flow3_all [MaxTiles*256];
  logic [127:0]  flow4_all [MaxTiles*256];
  logic [7:0]    tiles_all [1];
  int            tiles;

  // ---- Memories ------------------------------------------------------------------------

  logic [127:0] ref_mem [2][256];
  logic [63:0]  cur_mem [256];
  logic [127:0] fa_mem [256];
  logic [127:0] fb_mem [256];
  logic [127:0] gr_mem [256];

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A refused read does not happen, and a macro's output after a cycle
  // without a read is noise.
  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rp_ce[m] && rp_gnt[m]) begin
        rp_rdata[128*m +: 128] <= ref_mem[m][rp_addr[8*m +: 8]];
      end else begin
        rp_rdata[128*m +: 128] <= noise128();
      end
    end
    cp_rdata <= cp_ce && cp_gnt ? cur_mem[cp_addr] : {$urandom, $urandom};
    fa_rdata <= fa_ce && !fa_we ? fa_mem[fa_addr] : noise128();
    fb_rdata <= fb_ce && !fb_we ? fb_mem[fb_addr] : noise128();
    gr_rdata <= gr_ce && !gr_we ? gr_mem[gr_addr] : noise128();
    if (fa_ce && fa_we) begin
      fa_mem[fa_addr] <= fa_wdata;
    end
    if (fb_ce && fb_we) begin
      fb_mem[fb_addr] <= fb_wdata;
    end
    if (gr_ce && gr_we) begin
      gr_mem[gr_addr] <= gr_wdata;
    end
  end

  // ---- Checks --------------------------------------------------------------------------

  int          errors = 0;
  int          tile = 0;
  int          refuse_percent = 0;
  bit          tile_open = 1'b0;
  bit          reading_done = 1'b0;
  int          pass1_pulses = 0;
  int          fa_writes = 0;
  int          fb_writes = 0;
  int          gr_writes = 0;
  logic [255:0] seen [5];

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR tile %0d cycle %0t: %s", tile, $time / 10, message);
    end
  endtask

  task automatic check_write(input int field, input logic [7:0] address, input logic [127:0] data);
    logic [127:0] expected;
    int           index;
    index = tile * 256 + int'(address);
    case (field)
      0: expected = grad_all[index];
      1: expected = flow1_all[index];
      2: expected = flow2_all[index];
      3: expected = flow3_all[index];
      default: expected = flow4_all[index];
    endcase
    if (data !== expected) begin
      fail($sformatf("field %0d word %0d is %h, model %h", field, address, data, expected));
    end
    if (seen[field][address]) begin
      fail($sformatf("field %0d word %0d written twice", field, address));
    end
    seen[field][address] = 1'b1;
  endtask

  // Registers reset at the first edge with rst high, so the ports must be
  // quiet from the second cycle of a reset on, and known from then on.
  logic rst_seen = 1'b0;
  logic rst_held = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst_seen || rst;
    rst_held <= rst;
  end

  always @(posedge clk) begin
    if (rst_seen && (^{rp_ce, rp_addr, cp_ce, cp_addr, fa_ce, fa_we, fa_addr, fb_ce, fb_we, fb_addr, gr_ce, gr_we, gr_addr, pass1_done, back_done}) === 1'bx) begin
      fail($sformatf("control output unknown after reset: %b %h %b %h %b%b%h %b%b%h %b%b%h %b%b", rp_ce, rp_addr, cp_ce, cp_addr, fa_ce, fa_we, fa_addr, fb_ce, fb_we, fb_addr, gr_ce, gr_we, gr_addr, pass1_done, back_done));
    end
    if (rst && rst_held) begin
      if (rp_ce != 2'b00 || cp_ce || fa_ce || fb_ce || gr_ce || pass1_done || back_done) begin
        fail("port active in reset");
      end
    end else if (tile_open && !rst) begin
      for (int m = 0; m < 2; m++) begin
        if (rp_ce[m]) begin
          if (reading_done) begin
            fail("reference read after pass1_done");
          end
          if (2'(rp_addr[8*m+6 +: 2] - back_slot4) == 2'd3) begin
            fail($sformatf("reference read of the loading slot, address %h", rp_addr[8*m +: 8]));
          end
        end
      end
      if (cp_ce && (reading_done || cp_addr[7] != back_cur_half)) begin
        fail($sformatf("current pixel read of address %h", cp_addr));
      end
      if (fb_ce && out_busy) begin
        fail("flow B used while the output is busy");
      end
      if (gr_ce && gr_we) begin
        check_write(0, gr_addr, gr_wdata);
        gr_writes++;
      end
      if (fa_ce && fa_we) begin
        check_write(fa_writes < 256 ? 1 : 3, fa_addr, fa_wdata);
        fa_writes++;
      end
      if (fb_ce && fb_we) begin
        check_write(fb_writes < 256 ? 2 : 4, fb_addr, fb_wdata);
        fb_writes++;
      end
      if (pass1_done) begin
        pass1_pulses++;
        reading_done = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    rp_gnt <= {($urandom % 100) >= refuse_percent, ($urandom % 100) >= refuse_percent};
    cp_gnt <= ($urandom % 100) >= refuse_percent;
  end

  // ---- Tile sequence -------------------------------------------------------------------

  int   busy_cycles = 0;
  int   reset_at = -1;
  int   gap = 0;
  int   cycle = 0;
  int   start_cycle = 0;
  int   pass1_cycles = 0;
  int   back_cycles = 0;
  int   pass1_max = 0;
  int   back_max = 0;
  bit   restarted = 1'b0;
  string vectors_dir;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic open_tile();
    for (int a = 0; a < 256; a++) begin
      ref_mem[0][a] = ref0_all[tile*256 + a];
      ref_mem[1][a] = ref1_all[tile*256 + a];
      cur_mem[a] = cur_all[tile*256 + a];
    end
    for (int f = 0; f < 5; f++) begin
      seen[f] = '0;
    end
    fa_writes = 0;
    fb_writes = 0;
    gr_writes = 0;
    pass1_pulses = 0;
    reading_done = 1'b0;
    back_slot4 = params_all[tile][1:0];
    back_cur_half = params_all[tile][4];
    alpha2 = params_all[tile][23:8];
    back_vectors = vectors_all[tile];
    tile_open = 1'b1;
  endtask

  task automatic close_tile();
    if (pass1_pulses != 1) begin
      fail($sformatf("%0d pass1_done pulses", pass1_pulses));
    end
    for (int f = 0; f < 5; f++) begin
      if (seen[f] != '1) begin
        fail($sformatf("field %0d not fully written", f));
      end
    end
    tile_open = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors_dir)) begin
      vectors_dir = "build/refine/vectors";
    end
    void'($value$plusargs("refuse=%d", refuse_percent));
    void'($value$plusargs("busy=%d", busy_cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    $readmemh({vectors_dir, "/ref0.hex"}, ref0_all);
    $readmemh({vectors_dir, "/ref1.hex"}, ref1_all);
    $readmemh({vectors_dir, "/cur.hex"}, cur_all);
    $readmemh({vectors_dir, "/vectors.hex"}, vectors_all);
    $readmemh({vectors_dir, "/params.hex"}, params_all);
    $readmemh({vectors_dir, "/grad.hex"}, grad_all);
    $readmemh({vectors_dir, "/flow1.hex"}, flow1_all);
    $readmemh({vectors_dir, "/flow2.hex"}, flow2_all);
    $readmemh({vectors_dir, "/flow3.hex"}, flow3_all);
    $readmemh({vectors_dir, "/flow4.hex"}, flow4_all);
    $readmemh({vectors_dir, "/tiles.hex"}, tiles_all);
    tiles = int'(tiles_all[0]);
    for (int a = 0; a < 256; a++) begin
      fa_mem[a] = noise128();
      fb_mem[a] = noise128();
      gr_mem[a] = noise128();
    end

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    while (tile < tiles) begin
      open_tile();
      back_start = 1'b1;
      out_busy = busy_cycles > 0;
      start_cycle = cycle;
      @(posedge clk);
      #1 back_start = 1'b0;

      while (!back_done) begin
        @(posedge clk);
        #1;
        if (cycle - start_cycle == busy_cycles) begin
          out_busy = 1'b0;
        end
        if (pass1_done) begin
          pass1_cycles = cycle - start_cycle;
        end
        if (reset_at >= 0 && !restarted && cycle == reset_at) begin
          break;
        end
        if (cycle - start_cycle > TileLimit) begin
          fail("watchdog");
          break;
        end
      end

      // Core reset in mid-tile: the tile is dropped and sent again, starting
      // in the first cycle after the reset ends.
      if (reset_at >= 0 && !restarted && cycle == reset_at) begin
        rst = 1'b1;
        tile_open = 1'b0;
        out_busy = 1'b0;
        restarted = 1'b1;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        $display("reset at cycle %0d, tile %0d sent again", reset_at, tile);
        continue;
      end
      if (errors > 0 && cycle - start_cycle > TileLimit) begin
        break;
      end

      back_cycles = cycle - start_cycle;
      $display("tile %0d: pass 1 %0d cycles, back %0d cycles", tile, pass1_cycles, back_cycles);
      pass1_max = pass1_cycles > pass1_max ? pass1_cycles : pass1_max;
      back_max = back_cycles > back_max ? back_cycles : back_max;
      close_tile();
      tile++;
      gap = tile % 3;
      repeat (gap) @(posedge clk);
      #1;
    end

    $display("cycles pass1 max %0d back max %0d", pass1_max, back_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
