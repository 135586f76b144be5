// ---------------------------------------------------------------
// ofe_census.sv  census signatures and pixel memory writes
// ---------------------------------------------------------------

module ofe_census (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tile_start,
  input  logic         row_start,
  input  logic [1:0]   slot3,
  input  logic [1:0]   slot4,
  input  logic         cur_half,
  input  logic         pix_valid,
  input  logic         pix_ref,
  input  logic [9:0]   pix_index,
  input  logic [127:0] pix_data,
  output logic         pix_ready,
  output logic         census_done,
  output logic [5:0]   rc_ce,
  output logic [5:0]   rc_we,
  output logic [47:0]  rc_addr,
  output logic [767:0] rc_wdata,
  output logic         cc_ce,
  output logic         cc_we,
  output logic [7:0]   cc_addr,
  output logic [127:0] cc_wdata,
  output logic [1:0]   rp_ce,
  output logic [1:0]   rp_we,
  output logic [15:0]  rp_addr,
  output logic [255:0] rp_wdata,
  output logic         cp_ce,
  output logic         cp_we,
  output logic [7:0]   cp_addr,
  output logic [63:0]  cp_wdata
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  // The line buffer is one shift register in raster order, rows of columns -4 to 35.
  // It spans the 9x9 star of eight centres, from the NW corner of the first centre
  // to the SE corner of the last.
  localparam int         ROW_PIXELS       = 40;
  localparam int         CENTRES          = 8;
  localparam int         LINE_PIXELS      = 8 * ROW_PIXELS + 2 * CENTRES;
  localparam int         CENTRE           = 4 * ROW_PIXELS + 4;
  localparam logic [6:0] FIRST_PIXEL_ROW  = 7'd4;
  localparam logic [6:0] LAST_TILE_ROW    = 7'd35;
  localparam logic [6:0] LAST_WINDOW_ROW  = 7'd67;
  localparam logic [6:0] FIRST_CENSUS_ROW = 7'd8;
  localparam logic [6:0] LAST_CURRENT_ROW = 7'd39;
  localparam logic [6:0] LAST_STRIPE_ROW  = 7'd71;

  // ---------------------------------------------------------------
  // Tile fields
  // ---------------------------------------------------------------

  logic       tile_row_start;
  logic [1:0] tile_slot3;
  logic [1:0] tile_slot4;
  logic       tile_half;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_row_start <= row_start;
      tile_slot3     <= slot3;
      tile_slot4     <= slot4;
      tile_half      <= cur_half;
    end
  end

  // ---------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------

  logic         beat_full;
  logic [127:0] beat;
  logic [63:0]  carry;
  logic         beat_ref;
  logic [1:0]   beat_stripe;
  logic [6:0]   beat_row;
  logic [1:0]   beat_column;
  logic         chunk_second;
  logic         take;
  logic         emit;
  logic         chunk_last;
  logic         beat_done;
  logic         beat_clk;

  assign chunk_last = beat_column == 2'd0 || chunk_second;
  assign beat_done  = emit & chunk_last;
  assign pix_ready  = (~beat_full | beat_done) & ~rst;
  assign take       = pix_valid & pix_ready;

  ofe_icg u_beat_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The carry keeps pixels 8 to 15 of the previous beat of the row.
  always_ff @(posedge beat_clk) begin
    beat  <= pix_data;
    carry <= beat[127:64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full    <= 1'b0;
      chunk_second <= 1'b0;
    end else begin
      if (take) begin
        beat_full    <= 1'b1;
        chunk_second <= 1'b0;
      end else begin
        if (beat_done) begin
          beat_full <= 1'b0;
        end
        if (emit) begin
          chunk_second <= 1'b1;
        end
      end
    end
  end

  // Beat position, restarted by the first beat of each kind
  always_ff @(posedge clk) begin
    if (take) begin
      beat_ref <= pix_ref;
      if (pix_index == 10'd0) begin
        beat_stripe <= 2'd0;
        beat_row    <= 7'd0;
        beat_column <= 2'd0;
      end else if (beat_column == 2'd2) begin
        beat_column <= 2'd0;
        if (beat_row == (beat_ref ? LAST_STRIPE_ROW : LAST_CURRENT_ROW)) begin
          beat_row    <= 7'd0;
          beat_stripe <= beat_stripe + 2'd1;
        end else begin
          beat_row <= beat_row + 7'd1;
        end
      end else begin
        beat_column <= beat_column + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Chunks of eight pixels
  // ---------------------------------------------------------------

  // A row of 48 pixels gives five chunks, columns -4 to 35 in steps of 8.
  // Beat 0 gives chunk 0, beats 1 and 2 give two each.
  logic [2:0]  chunk;
  logic        chunk_straddles;
  logic [63:0] chunk_pixels;
  logic        chunk_census;
  logic        chunk_final;
  logic        step_census;
  logic        hold;
  logic [1:0]  stripe;
  logic [1:0]  census_slot;
  logic [1:0]  pixel_slot;
  logic [2:0]  census_slot_sum;

  assign chunk           = beat_column == 2'd0 ? 3'd0 : {beat_column, 1'b0} - 3'd1 + {2'b00, chunk_second};
  assign chunk_straddles = beat_column != 2'd0 && !chunk_second;
  assign chunk_pixels    = chunk_straddles ? {beat[31:0], carry[63:32]} : beat[95:32];
  assign chunk_census    = beat_row >= FIRST_CENSUS_ROW && beat_column != 2'd0;

  // A current census step writes two words, so it must not follow another.
  assign hold = ~beat_ref & chunk_census & step_census;
  assign emit = beat_full & ~hold;

  assign stripe          = tile_row_start ? beat_stripe : 2'd2;
  assign census_slot_sum = {1'b0, tile_slot3} + {1'b0, stripe};
  assign census_slot     = census_slot_sum >= 3'd3 ? 2'(census_slot_sum - 3'd3) : census_slot_sum[1:0];
  assign pixel_slot      = tile_slot4 + stripe;

  assign chunk_final = beat_ref && stripe == 2'd2 && beat_row == LAST_STRIPE_ROW && chunk == 3'd4;

  // ---------------------------------------------------------------
  // Pixel memory writes
  // ---------------------------------------------------------------

  logic [5:0] pixel_row;
  logic       pixel_row_valid;

  assign pixel_row       = 6'(beat_row - FIRST_PIXEL_ROW);
  assign pixel_row_valid = beat_row >= FIRST_PIXEL_ROW && beat_row <= (beat_ref ? LAST_WINDOW_ROW : LAST_TILE_ROW);

  assign cp_ce    = emit & ~beat_ref & pixel_row_valid & (chunk != 3'd4);
  assign cp_we    = cp_ce;
  assign cp_addr  = {tile_half, pixel_row[4:0], chunk[1:0]};
  assign cp_wdata = chunk[0] ? beat[63:0] : beat[127:64];

  // Reference words are written on the straddling chunks, when the carry holds
  // the left half of the word.
  logic       rp_write;
  logic [7:0] rp_word_addr;

  assign rp_write     = emit & beat_ref & pixel_row_valid & chunk_straddles;
  assign rp_word_addr = {pixel_slot, pixel_row[5:1], beat_column[1]};
  assign rp_ce        = {rp_write & pixel_row[0], rp_write & ~pixel_row[0]};
  assign rp_we        = rp_ce;
  assign rp_addr      = {rp_word_addr, rp_word_addr};
  assign rp_wdata     = {beat[63:0], carry, beat[63:0], carry};

  // ---------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------

  logic [8*LINE_PIXELS-1:0] line;
  logic                     line_clk;

  ofe_icg u_line_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {chunk_pixels, line[8*LINE_PIXELS-1:64]};
  end

  // ---------------------------------------------------------------
  // Census step
  // ---------------------------------------------------------------

  logic       step_ref;
  logic [5:0] step_row;
  logic [1:0] step_group;
  logic [1:0] step_slot;
  logic       step_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_census <= 1'b0;
      step_final  <= 1'b0;
    end else begin
      step_census <= emit & chunk_census;
      step_final  <= emit & chunk_final;
    end
  end

  always_ff @(posedge clk) begin
    step_ref   <= beat_ref;
    step_row   <= 6'(beat_row - FIRST_CENSUS_ROW);
    step_group <= 2'(chunk - 3'd1);
    step_slot  <= census_slot;
  end

  // Line offset of one step in direction d
  function automatic int direction_step(int direction);
    case (direction)
      0:       return 1;
      1:       return 1 - ROW_PIXELS;
      2:       return -ROW_PIXELS;
      3:       return -1 - ROW_PIXELS;
      4:       return -1;
      5:       return ROW_PIXELS - 1;
      6:       return ROW_PIXELS;
      default: return ROW_PIXELS + 1;
    endcase
  endfunction

  // Eight centres of one row, bit 4 d + r - 1 for direction d and distance r
  logic [32*CENTRES-1:0] compare;

  for (genvar c = 0; c < CENTRES; c++) begin : g_centre
    for (genvar d = 0; d < 8; d++) begin : g_direction
      for (genvar r = 1; r <= 4; r++) begin : g_distance
        localparam int NEIGHBOUR = CENTRE + c + r * direction_step(d);
        assign compare[32*c+4*d+r-1] = line[8*NEIGHBOUR +: 8] < line[8*(CENTRE+c) +: 8];
      end
    end
  end

  logic [32*CENTRES-1:0] signatures;
  logic                  signature_clk;

  ofe_icg u_signature_gate (
    .clk         (clk),
    .enable      (step_census | rst),
    .test_enable (scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signatures <= compare;
  end

  // ---------------------------------------------------------------
  // Census memory writes
  // ---------------------------------------------------------------

  // Word P of window row Y goes to bank (P + 3 (Y mod 2)) mod 6 at 4 Y + P div 6.
  // P is even for the first word of a step, so both words share the address.
  logic [4:0] word_position;
  logic [2:0] word_bank;
  logic [2:0] bank_first;
  logic [2:0] bank_second;
  logic [5:0] bank_mask;
  logic [7:0] census_addr;
  logic       swap;
  logic       cc_second;
  logic       write_final;

  assign word_position = {step_slot, step_group, 1'b0};
  assign word_bank     = 3'(word_position % 5'd6);
  assign bank_first    = !step_row[0] ? word_bank : word_bank >= 3'd3 ? word_bank - 3'd3 : word_bank + 3'd3;
  assign bank_second   = bank_first == 3'd5 ? 3'd0 : bank_first + 3'd1;
  assign bank_mask     = (6'd1 << bank_first) | (6'd1 << bank_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_ce       <= 6'd0;
      cc_ce       <= 1'b0;
      cc_second   <= 1'b0;
      write_final <= 1'b0;
      census_done <= 1'b0;
    end else begin
      rc_ce       <= step_census && step_ref ? bank_mask : 6'd0;
      cc_ce       <= (step_census & ~step_ref) | cc_second;
      cc_second   <= step_census & ~step_ref;
      write_final <= step_final;
      census_done <= write_final;
    end
  end

  // The current census takes the low word first and the high word in the next cycle.
  always_ff @(posedge clk) begin
    census_addr <= {step_row, 2'(word_position / 5'd6)};
    if (step_census) begin
      swap    <= step_ref & step_row[0];
      cc_addr <= {step_row[4:0], step_group, 1'b0};
    end else begin
      swap    <= 1'b1;
      cc_addr <= {cc_addr[7:1], 1'b1};
    end
  end

  // Even banks take the low word on even rows, odd banks on odd rows
  logic [127:0] even_word;
  logic [127:0] odd_word;

  assign even_word = swap ? signatures[255:128] : signatures[127:0];
  assign odd_word  = swap ? signatures[127:0] : signatures[255:128];

  assign rc_we    = rc_ce;
  assign rc_addr  = {6{census_addr}};
  assign rc_wdata = {odd_word, even_word, odd_word, even_word, odd_word, even_word};
  assign cc_we    = cc_ce;
  assign cc_wdata = even_word;

endmodule
