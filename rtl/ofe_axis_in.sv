// ---------------------------------------------------------------
// ofe_axis_in.sv  input stream registers and beat positions
// ---------------------------------------------------------------

module ofe_axis_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic [3:0]   lambda,
  input  logic [15:0]  alpha2,
  output logic         hdr_push,
  output logic [20:0]  hdr_bits,
  output logic [3:0]   hdr_lambda,
  output logic [15:0]  hdr_alpha2,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [2:0]   beat_kind,
  output logic [9:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         err_type,
  output logic         err_last,
  output logic         resync
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int          WORD_BITS      = 132;
  localparam int          DEPTH          = 3;
  localparam logic [2:0]  KIND_HEADER    = 3'd0;
  localparam logic [2:0]  KIND_CURRENT   = 3'd1;
  localparam logic [2:0]  KIND_REFERENCE = 3'd2;
  localparam logic [2:0]  KIND_COARSE    = 3'd3;
  localparam logic [2:0]  KIND_PREVIOUS  = 3'd4;
  localparam logic [9:0]  LAST_CURRENT   = 10'd119;
  localparam logic [9:0]  LAST_STRIPE    = 10'd215;
  localparam logic [9:0]  LAST_STRIPES   = 10'd647;
  localparam logic [9:0]  LAST_COARSE    = 10'd3;
  localparam logic [9:0]  LAST_PREVIOUS  = 10'd15;

  // ---------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------

  logic                 ready_q;
  logic                 edge_valid;
  logic [WORD_BITS-1:0] edge_word;
  logic [3:0]           edge_lambda;
  logic [15:0]          edge_alpha2;

  assign s_axis_tready = ready_q & ~rst & ~test_mode;

  // LAMBDA and ALPHA2 are sampled at the transfer edge of every beat, so
  // that a header keeps the values that stood when the port took it.
  always_ff @(posedge clk) begin
    edge_word   <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    edge_lambda <= lambda;
    edge_alpha2 <= alpha2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // ---------------------------------------------------------------
  // Realignment after reset
  // ---------------------------------------------------------------

  // The source may not have been reset with the core and can still be in
  // the middle of a tile, so beats are dropped at the edge register until a
  // header with row_start set.
  logic edge_sync;
  logic discarding;

  assign edge_sync = (edge_word[130:128] == KIND_HEADER) & edge_word[18];

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b1;
      resync     <= 1'b0;
    end else if (edge_valid) begin
      discarding <= discarding & ~edge_sync;
      resync     <= discarding & ~edge_sync;
    end
  end

  // ---------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------

  // Entry 0 is the head. A push goes to the first free entry after the pop.
  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic [1:0]           push_slot;
  logic                 push;
  logic                 pop;

  assign push       = edge_valid & (~discarding | edge_sync);
  assign pop        = beat_valid & beat_ready;
  assign push_slot  = count - {1'b0, pop};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_slot == 2'(i)) begin
        entry[i] <= edge_word;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  // Ready is a flop, so it counts the beat that may be on the wire now and the one
  // it admits next. Three entries keep a beat a cycle behind the edge register.
  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= (3'(count_next) + 3'(ready_q)) <= 3'd2;
    end
  end

  assign beat_valid = count != 2'd0;
  assign beat_data  = entry[0][127:0];

  // ---------------------------------------------------------------
  // Position in the tile
  // ---------------------------------------------------------------

  function automatic logic [9:0] last_index(input logic [2:0] kind, input logic stripes);
    case (kind)
      KIND_CURRENT:   last_index = LAST_CURRENT;
      KIND_REFERENCE: last_index = stripes ? LAST_STRIPES : LAST_STRIPE;
      KIND_COARSE:    last_index = LAST_COARSE;
      KIND_PREVIOUS:  last_index = LAST_PREVIOUS;
      default:        last_index = 10'd0;
    endcase
  endfunction

  // Push side
  logic [2:0] push_kind;
  logic [9:0] push_index;
  logic       push_row_start;
  logic       push_end;

  assign push_end = push_index == last_index(push_kind, push_row_start);
  assign hdr_push = push & (push_kind == KIND_HEADER);
  assign hdr_bits = edge_word[20:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_kind  <= KIND_HEADER;
      push_index <= 10'd0;
    end else if (push) begin
      if (push_end) begin
        push_kind  <= (push_kind == KIND_PREVIOUS) ? KIND_HEADER : push_kind + 3'd1;
        push_index <= 10'd0;
      end else begin
        push_index <= push_index + 10'd1;
      end
    end
  end

  // A tile is far longer than the buffer, so the next header cannot enter
  // before this one leaves, and one copy of the settings is enough.
  always_ff @(posedge clk) begin
    if (hdr_push) begin
      push_row_start <= edge_word[18];
      hdr_lambda     <= edge_lambda;
      hdr_alpha2     <= edge_alpha2;
    end
  end

  // Pop side
  logic       row_start;
  logic [9:0] kind_last;
  logic       kind_end;

  assign kind_last = last_index(beat_kind, row_start);
  assign kind_end  = beat_index == kind_last;
  assign beat_last = beat_kind == KIND_PREVIOUS && kind_end;

  always_ff @(posedge clk) begin
    if (pop && beat_kind == KIND_HEADER) begin
      row_start <= beat_data[18];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_kind  <= KIND_HEADER;
      beat_index <= 10'd0;
    end else if (pop) begin
      if (kind_end) begin
        beat_kind  <= beat_last ? KIND_HEADER : beat_kind + 3'd1;
        beat_index <= 10'd0;
      end else begin
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------

  logic [2:0] head_user;
  logic       head_last;

  assign head_user = entry[0][130:128];
  assign head_last = entry[0][131];

  always_ff @(posedge clk) begin
    if (rst) begin
      err_type <= 1'b0;
      err_last <= 1'b0;
    end else begin
      err_type <= pop && head_user != beat_kind;
      err_last <= pop && head_last != beat_last;
    end
  end

endmodule
