// ---------------------------------------------------------------
// ofe_ctrl.sv  tile sequencers, interlocks and vector banks
// ---------------------------------------------------------------

module ofe_ctrl (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          hdr_take,
  input  logic          hdr_held,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  hdr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          hdr_ready,
  input  logic [3:0]    lambda,
  input  logic [15:0]   alpha2,
  output logic [3:0]    tile_lambda,
  output logic          load_ready,
  input  logic          tile_beats_done,
  output logic          tile_start,
  output logic          row_start,
  output logic [1:0]    slot3,
  output logic [1:0]    slot4,
  output logic          cur_half,
  output logic          coarse_present,
  output logic          prev_present,
  input  logic          census_done,
  output logic          search_start,
  input  logic          search_done,
  input  logic          vec_we,
  input  logic [5:0]    vec_block,
  input  logic [31:0]   vec_value,
  output logic          back_start,
  output logic [1:0]    back_slot4,
  output logic          back_cur_half,
  output logic [15:0]   back_alpha2,
  output logic [2047:0] back_vectors,
  input  logic          pass1_done,
  input  logic          back_done,
  output logic          out_start,
  output logic          front_busy,
  output logic          back_busy
);

  // ---------------------------------------------------------------
  // Header latch
  // ---------------------------------------------------------------

  logic [3:0] tile_x_digits;

  // tx mod 3 from its base-4 digits
  assign tile_x_digits = 4'(hdr_data[1:0]) + 4'(hdr_data[3:2]) + 4'(hdr_data[5:4]) + 4'(hdr_data[7:6]);

  always_ff @(posedge clk)
    if (hdr_take) begin
      slot3 <= 2'(tile_x_digits % 4'd3);
      slot4 <= hdr_data[1:0];
      row_start <= hdr_data[18];
      coarse_present <= hdr_data[19];
      prev_present <= hdr_data[20];
    end

  // Settings of the tile
  logic [15:0] tile_alpha2;

  always_ff @(posedge clk)
    if (hdr_take) begin
      tile_lambda <= lambda;
      tile_alpha2 <= alpha2;
    end

  // Tile parity
  always_ff @(posedge clk) begin
    if (rst)
      cur_half <= 1'b0;
    else if (hdr_take)
      cur_half <= ~cur_half;
  end

  // ---------------------------------------------------------------
  // Front sequencer
  // ---------------------------------------------------------------

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_START,
    FRONT_LOAD,
    FRONT_LOADED
  } front_state_t;

  front_state_t front_state;
  logic [1:0]   pass1_pending;
  logic         census_seen;
  logic         search_running;
  logic         searched;
  logic         pass1_clear;

  // A row start loads three stripes and waits for every earlier pass 1.
  // Any other tile overwrites the slot and half of the tile two before.
  assign pass1_clear = row_start ? (pass1_pending == 2'd0) : (pass1_pending != 2'd2);

  assign hdr_ready = (front_state == FRONT_IDLE);
  assign tile_start = (front_state == FRONT_START);
  assign load_ready = (front_state == FRONT_LOAD);
  assign search_start = (front_state == FRONT_LOADED) & census_seen & ~searched;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
    end else begin
      unique case (front_state)
        FRONT_IDLE:
          if (hdr_take)
            front_state <= FRONT_WAIT;
        FRONT_WAIT:
          if (~search_running & pass1_clear)
            front_state <= FRONT_START;
        FRONT_START:
          front_state <= FRONT_LOAD;
        FRONT_LOAD:
          if (tile_beats_done)
            front_state <= FRONT_LOADED;
        FRONT_LOADED:
          if (search_start)
            front_state <= FRONT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      census_seen <= 1'b0;
    else
      census_seen <= census_done | (census_seen & ~search_start);
  end

  always_ff @(posedge clk) begin
    if (rst)
      pass1_pending <= 2'd0;
    else if (tile_start & ~pass1_done)
      pass1_pending <= pass1_pending + 2'd1;
    else if (pass1_done & ~tile_start)
      pass1_pending <= pass1_pending - 2'd1;
  end

  // ---------------------------------------------------------------
  // Search and back hand-off
  // ---------------------------------------------------------------

  logic        search_half;
  logic [1:0]  search_slot4;
  logic [15:0] search_alpha2;
  logic        back_running;
  logic        vector_copy;

  // The back bank is loaded a cycle ahead of back_start, so that the
  // vectors are stable from back_start itself.
  assign vector_copy = searched & ~back_running;
  assign out_start = back_done;

  always_ff @(posedge clk) begin
    if (rst)
      search_running <= 1'b0;
    else if (search_start)
      search_running <= 1'b1;
    else if (search_done)
      search_running <= 1'b0;
  end

  always_ff @(posedge clk)
    if (search_start) begin
      search_half <= cur_half;
      search_slot4 <= slot4;
      search_alpha2 <= tile_alpha2;
    end

  always_ff @(posedge clk) begin
    if (rst)
      searched <= 1'b0;
    else if (search_done)
      searched <= 1'b1;
    else if (vector_copy)
      searched <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_running <= 1'b0;
      back_start <= 1'b0;
    end else begin
      back_running <= vector_copy | (back_running & ~back_done);
      back_start <= vector_copy;
    end
  end

  always_ff @(posedge clk)
    if (vector_copy) begin
      back_cur_half <= search_half;
      back_slot4 <= search_slot4;
      back_alpha2 <= search_alpha2;
    end

  // Front busy runs from the header transfer until the vectors move to the
  // back bank, so that STATUS never reads idle across a hand-off.
  assign front_busy = hdr_held | (front_state != FRONT_IDLE) | search_running | searched;
  assign back_busy = back_running;

  // ---------------------------------------------------------------
  // Vector banks
  // ---------------------------------------------------------------

  logic [63:0][31:0] front_words;

  for (genvar b = 0; b < 64; b++) begin : gen_front_word
    logic        word_clk;
    logic [31:0] word;

    ofe_icg u_word_gate (
      .clk         (clk),
      .enable      ((vec_we & (vec_block == 6'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= vec_value;

    assign front_words[b] = word;
  end

  for (genvar r = 0; r < 8; r++) begin : gen_back_row
    logic         row_clk;
    logic [255:0] row;

    ofe_icg u_row_gate (
      .clk         (clk),
      .enable      (vector_copy | rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row <= front_words[8*r +: 8];

    assign back_vectors[256*r +: 256] = row;
  end

  // ---------------------------------------------------------------
  // Pixel-ring ownership
  // ---------------------------------------------------------------

  logic       pass1_running;
  logic [3:0] load_slots;
  logic [3:0] pass1_slots;

  always_ff @(posedge clk) begin
    if (rst)
      pass1_running <= 1'b0;
    else if (back_start)
      pass1_running <= 1'b1;
    else if (pass1_done)
      pass1_running <= 1'b0;
  end

  function automatic logic [3:0] window_slots(input logic [1:0] first);
    window_slots = 4'((8'b0111_0111 << first) >> 4);
  endfunction

  assign load_slots = row_start ? window_slots(slot4) : 4'b0001 << (slot4 + 2'd2);
  assign pass1_slots = window_slots(back_slot4);

  a_ring_owner: assert property (@(posedge clk) disable iff (rst)
    ~(load_ready & pass1_running) | (((load_slots & pass1_slots) == 4'd0) & (cur_half != back_cur_half)));

endmodule
