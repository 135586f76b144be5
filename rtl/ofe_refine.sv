// ---------------------------------------------------------------
// ofe_refine.sv  per-pixel refinement, pass 1 and sweeps 2 to 4
// ---------------------------------------------------------------

module ofe_refine (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          back_start,
  input  logic [1:0]    back_slot4,
  input  logic          back_cur_half,
  input  logic [15:0]   alpha2,
  input  logic [2047:0] back_vectors,
  output logic          pass1_done,
  output logic          back_done,
  input  logic          out_busy,
  output logic [1:0]    rp_ce,
  output logic [15:0]   rp_addr,
  input  logic [1:0]    rp_gnt,
  input  logic [255:0]  rp_rdata,
  output logic          cp_ce,
  output logic [7:0]    cp_addr,
  input  logic          cp_gnt,
  input  logic [63:0]   cp_rdata,
  output logic          fa_ce,
  output logic          fa_we,
  output logic [7:0]    fa_addr,
  output logic [127:0]  fa_wdata,
  input  logic [127:0]  fa_rdata,
  output logic          fb_ce,
  output logic          fb_we,
  output logic [7:0]    fb_addr,
  output logic [127:0]  fb_wdata,
  input  logic [127:0]  fb_rdata,
  output logic          gr_ce,
  output logic          gr_we,
  output logic [7:0]    gr_addr,
  output logic [127:0]  gr_wdata,
  input  logic [127:0]  gr_rdata
);

  // ==========================================================================
  // Tile state and phases
  // ==========================================================================

  localparam int SweepCycles = 275;
  localparam int LaneStart = 10;
  localparam int WriteStart = 19;

  logic [1:0]  slot4;
  logic        cur_half;
  logic [15:0] alpha2_tile;
  logic        pass1_active;
  logic        sweep_wait;
  logic        sweep_active;
  logic        sweep_from_b;
  logic [1:0]  sweeps_left;
  logic [8:0]  sweep_cycle;
  logic        pass1_written;
  logic        tile_accept;

  assign tile_accept = back_start && !pass1_active && !sweep_wait && !sweep_active;

  always_ff @(posedge clk) begin
    if (tile_accept) begin
      alpha2_tile <= alpha2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot4 <= '0;
      cur_half <= 1'b0;
      pass1_active <= 1'b0;
      sweep_wait <= 1'b0;
      sweep_active <= 1'b0;
      sweep_from_b <= 1'b0;
      sweeps_left <= '0;
      sweep_cycle <= '0;
      back_done <= 1'b0;
    end else begin
      back_done <= 1'b0;
      if (tile_accept) begin
        slot4 <= back_slot4;
        cur_half <= back_cur_half;
        pass1_active <= 1'b1;
      end
      if (pass1_written) begin
        pass1_active <= 1'b0;
        sweep_wait <= 1'b1;
      end
      if (sweep_wait && !out_busy) begin
        sweep_wait <= 1'b0;
        sweep_active <= 1'b1;
        sweep_from_b <= 1'b0;
        sweeps_left <= 2'd2;
        sweep_cycle <= '0;
      end
      if (sweep_active) begin
        if (sweep_cycle == 9'(SweepCycles - 1)) begin
          sweep_cycle <= '0;
          sweep_from_b <= !sweep_from_b;
          sweeps_left <= sweeps_left - 2'd1;
          if (sweeps_left == 2'd0) begin
            sweep_active <= 1'b0;
            back_done <= 1'b1;
          end
        end else begin
          sweep_cycle <= sweep_cycle + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Block vector select
  // ==========================================================================

  // One 64-to-1 select serves the fetch, the pass 1 lane vectors and the
  // sweeps in turn. Its index and destination are registered a cycle ahead.
  localparam logic [2:0] ToNone  = 3'd0;
  localparam logic [2:0] ToUp    = 3'd1;
  localparam logic [2:0] ToLeft  = 3'd2;
  localparam logic [2:0] ToRight = 3'd3;
  localparam logic [2:0] ToOwn   = 3'd4;
  localparam logic [2:0] ToDown  = 3'd5;
  localparam logic [2:0] ToNext  = 3'd6;
  localparam logic [2:0] ToLane  = 3'd7;

  logic [5:0]  vector_index;
  logic [2:0]  vector_target;
  logic [5:0]  index_request;
  logic [2:0]  target_request;
  logic [31:0] vector_word;

  assign vector_word = back_vectors[32*vector_index +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_index <= '0;
      vector_target <= ToNone;
    end else begin
      vector_index <= index_request;
      vector_target <= target_request;
    end
  end

  // Neighbour of a block in the order up, left, right, own, down, where a
  // neighbour beyond the tile edge is the block itself
  function automatic logic [5:0] neighbour(input logic [5:0] block, input logic [2:0] target);
    case (target)
      ToUp: return block[5:3] != 3'd0 ? block - 6'd8 : block;
      ToLeft: return block[2:0] != 3'd0 ? block - 6'd1 : block;
      ToRight: return block[2:0] != 3'd7 ? block + 6'd1 : block;
      ToDown: return block[5:3] != 3'd7 ? block + 6'd8 : block;
      default: return block;
    endcase
  endfunction

  // ==========================================================================
  // Pass 1 lane vectors
  // ==========================================================================

  // Each lane vector of the next block is loaded just after its last use by
  // the current block: the up vector after pixel row 0, then the left,
  // right, own and down vectors on the four cycles after pixel row 3.
  logic [31:0] vector_up;
  logic [31:0] vector_left;
  logic [31:0] vector_right;
  logic [31:0] vector_own;
  logic [31:0] vector_down;
  logic [4:0]  lane_vector_clk;

  for (genvar i = 0; i < 5; i++) begin : g_vector_gate
    ofe_icg u_gate (
      .clk         (clk),
      .enable      (vector_target == 3'(i + 1) || rst),
      .test_enable (scan_en),
      .gated_clk   (lane_vector_clk[i])
    );
  end

  always_ff @(posedge lane_vector_clk[0]) vector_up <= vector_word;
  always_ff @(posedge lane_vector_clk[1]) vector_left <= vector_word;
  always_ff @(posedge lane_vector_clk[2]) vector_right <= vector_word;
  always_ff @(posedge lane_vector_clk[3]) vector_own <= vector_word;
  always_ff @(posedge lane_vector_clk[4]) vector_down <= vector_word;

  // ==========================================================================
  // Fetch parameters
  // ==========================================================================

  logic        next_valid;
  logic        next_asked;
  logic [31:0] next_vector;
  logic [5:0]  next_block;
  logic [6:0]  blocks_loaded;
  logic        next_load;

  assign next_load = vector_target == ToNext;

  // Window position of the block's top-left sample a0 - 1, b0 - 1
  logic signed [11:0] offset_u;
  logic signed [11:0] offset_v;
  logic signed [13:0] column_start;
  logic signed [13:0] row_start;
  logic signed [7:0]  column_clamped;
  logic signed [7:0]  row_clamped;
  logic        [2:0]  word_left;
  logic        [2:0]  word_right;
  logic        [4:0]  shift_new;
  logic        [6:0]  right_mask_new;

  function automatic logic signed [7:0] clamp8(input logic signed [13:0] value, input logic signed [7:0] low, input logic signed [7:0] high);
    if (value < 14'(low)) begin
      return low;
    end
    if (value > 14'(high)) begin
      return high;
    end
    return value[7:0];
  endfunction

  function automatic logic [2:0] word_of(input logic signed [7:0] column);
    return 3'(column >>> 4);
  endfunction

  assign offset_u = 12'(signed'(next_vector[15:0]) >>> 4);
  assign offset_v = 12'(signed'(next_vector[31:16]) >>> 4);
  assign column_start = 14'(offset_u) + 14'sd31 + 14'({next_block[2:0], 2'b00});
  assign row_start = 14'(offset_v) + 14'sd15 + 14'({next_block[5:3], 2'b00});
  assign column_clamped = clamp8(column_start, -8'sd6, 8'sd95);
  assign row_clamped = clamp8(row_start, -8'sd6, 8'sd63);
  assign word_left = word_of(clamp8(column_start, 8'sd0, 8'sd95));
  assign word_right = word_of(clamp8(column_start + 14'sd6, 8'sd0, 8'sd95));
  assign shift_new = 5'(column_clamped - 8'({word_left, 4'b0000}) + 8'sd6);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      right_mask_new[k] = word_right != word_left && 6'(shift_new) + 6'(k) >= 6'd22;
    end
  end

  // Issue parameters of the block being fetched
  logic        fetch_pending;
  logic        fetch_active;
  logic [5:0]  fetch_block;
  logic signed [7:0] fetch_row_base;
  logic [2:0]  fetch_word;
  logic        fetch_two;
  logic [4:0]  fetch_shift;
  logic [6:0]  fetch_right_mask;
  logic signed [7:0] fetch_row_first;
  logic [7:0]  fetch_frac;
  logic        fetch_finishing;
  logic        params_load;

  assign params_load = next_valid && ((!fetch_pending && !fetch_active) || fetch_finishing);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_block <= '0;
      blocks_loaded <= '0;
      fetch_block <= '0;
      fetch_row_base <= '0;
      fetch_word <= '0;
      fetch_two <= 1'b0;
    end else begin
      if (tile_accept) begin
        next_valid <= 1'b0;
        blocks_loaded <= '0;
      end else begin
        if (params_load) begin
          next_valid <= 1'b0;
        end
        if (next_load) begin
          next_valid <= 1'b1;
          next_block <= 6'(blocks_loaded);
          blocks_loaded <= blocks_loaded + 7'd1;
        end
      end
      if (params_load) begin
        fetch_block <= next_block;
        fetch_row_base <= row_clamped & ~8'sd1;
        fetch_word <= word_left;
        fetch_two <= word_right != word_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_vector <= vector_word;
    end
    if (params_load) begin
      fetch_shift <= shift_new;
      fetch_right_mask <= right_mask_new;
      fetch_row_first <= row_clamped;
      fetch_frac <= {next_vector[19:16], next_vector[3:0]};
    end
  end

  // ==========================================================================
  // Reference and current pixel reads
  // ==========================================================================

  logic [2:0] step_even;
  logic [2:0] step_odd;
  logic [1:0] step_cur;
  logic       done_even;
  logic       done_odd;
  logic       done_cur;
  logic [2:0] last_step;
  logic       issue;
  logic       fetch_start;
  logic       take_even;
  logic       take_odd;
  logic       take_cur;
  logic [1:0] buffer_count;
  logic       transfer;
  logic       compute_busy;
  logic [2:0] compute_row;

  assign last_step = fetch_two ? 3'd7 : 3'd3;

  // A new block may be issued once the buffer will have been handed to the
  // compute side by the time its first read data is written, two cycles on.
  assign fetch_start = fetch_pending && (buffer_count == 2'd0 || !compute_busy || compute_row >= 3'd4);
  assign issue = fetch_active || fetch_start;
  assign rp_ce[0] = issue && !done_even;
  assign rp_ce[1] = issue && !done_odd;
  assign cp_ce = issue && !done_cur;
  assign take_even = rp_ce[0] && rp_gnt[0];
  assign take_odd = rp_ce[1] && rp_gnt[1];
  assign take_cur = cp_ce && cp_gnt;
  assign fetch_finishing = issue && (done_even || (take_even && step_even == last_step)) && (done_odd || (take_odd && step_odd == last_step)) && (done_cur || (take_cur && step_cur == 2'd3));

  logic [1:0]  pair_even;
  logic [1:0]  pair_odd;
  logic        right_even;
  logic        right_odd;
  logic signed [8:0] row_even_raw;
  logic signed [8:0] row_odd_raw;
  logic [5:0]  row_even;
  logic [5:0]  row_odd;
  logic [2:0]  word_even;
  logic [2:0]  word_odd;

  assign pair_even = fetch_two ? step_even[2:1] : step_even[1:0];
  assign pair_odd = fetch_two ? step_odd[2:1] : step_odd[1:0];
  assign right_even = fetch_two && step_even[0];
  assign right_odd = fetch_two && step_odd[0];
  assign row_even_raw = 9'(fetch_row_base) + 9'({pair_even, 1'b0});
  assign row_odd_raw = 9'(fetch_row_base) + 9'({pair_odd, 1'b1});
  assign row_even = row_even_raw < 9'sd0 ? 6'd0 : row_even_raw > 9'sd62 ? 6'd62 : 6'(row_even_raw);
  assign row_odd = row_odd_raw < 9'sd1 ? 6'd1 : row_odd_raw > 9'sd63 ? 6'd63 : 6'(row_odd_raw);
  assign word_even = fetch_word + 3'(right_even);
  assign word_odd = fetch_word + 3'(right_odd);
  // The stripe of word w is w div 2, held in ring slot (tx + stripe) mod 4.
  assign rp_addr[7:0] = {slot4 + word_even[2:1], row_even[5:1], word_even[0]};
  assign rp_addr[15:8] = {slot4 + word_odd[2:1], row_odd[5:1], word_odd[0]};
  assign cp_addr = {cur_half, fetch_block[5:3], step_cur, fetch_block[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_active <= 1'b0;
      step_even <= '0;
      step_odd <= '0;
      step_cur <= '0;
      done_even <= 1'b0;
      done_odd <= 1'b0;
      done_cur <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_pending <= 1'b0;
        fetch_active <= 1'b1;
      end
      if (take_even) begin
        step_even <= step_even + 3'd1;
        done_even <= step_even == last_step;
      end
      if (take_odd) begin
        step_odd <= step_odd + 3'd1;
        done_odd <= step_odd == last_step;
      end
      if (take_cur) begin
        step_cur <= step_cur + 2'd1;
        done_cur <= step_cur == 2'd3;
      end
      if (fetch_finishing) begin
        fetch_active <= 1'b0;
      end
      if (params_load) begin
        fetch_pending <= 1'b1;
        step_even <= '0;
        step_odd <= '0;
        step_cur <= '0;
        done_even <= 1'b0;
        done_odd <= 1'b0;
        done_cur <= 1'b0;
      end
      if (!pass1_active) begin
        fetch_pending <= 1'b0;
        fetch_active <= 1'b0;
      end
    end
  end

  // Read tags, one and two cycles after the read
  logic       tag1_even;
  logic       tag1_odd;
  logic       tag1_cur;
  logic       tag1_even_right;
  logic       tag1_odd_right;
  logic       tag1_even_last;
  logic       tag1_odd_last;
  logic [5:0] tag1_even_row;
  logic [5:0] tag1_odd_row;
  logic [1:0] tag1_cur_row;
  logic       tag1_cur_high;
  logic       tag2_even;
  logic       tag2_odd;
  logic       tag2_cur;
  logic       tag2_even_right;
  logic       tag2_odd_right;
  logic       tag2_even_last;
  logic       tag2_odd_last;
  logic [5:0] tag2_even_row;
  logic [5:0] tag2_odd_row;
  logic [1:0] tag2_cur_row;
  logic       start_1;
  logic       start_2;
  logic       finish_1;
  logic       finish_2;
  logic       last_block_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_even <= 1'b0;
      tag1_odd <= 1'b0;
      tag1_cur <= 1'b0;
      tag2_even <= 1'b0;
      tag2_odd <= 1'b0;
      tag2_cur <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      finish_1 <= 1'b0;
      finish_2 <= 1'b0;
      pass1_done <= 1'b0;
    end else begin
      tag1_even <= take_even;
      tag1_odd <= take_odd;
      tag1_cur <= take_cur;
      tag2_even <= tag1_even;
      tag2_odd <= tag1_odd;
      tag2_cur <= tag1_cur;
      start_1 <= fetch_start;
      start_2 <= start_1;
      finish_1 <= fetch_finishing;
      finish_2 <= finish_1;
      pass1_done <= fetch_finishing && last_block_read;
    end
  end

  assign last_block_read = fetch_block == 6'd63;

  always_ff @(posedge clk) begin
    tag1_even_right <= right_even;
    tag1_odd_right <= right_odd;
    tag1_even_last <= right_even || !fetch_two;
    tag1_odd_last <= right_odd || !fetch_two;
    tag1_even_row <= row_even;
    tag1_odd_row <= row_odd;
    tag1_cur_row <= step_cur;
    tag1_cur_high <= fetch_block[0];
    tag2_even_right <= tag1_even_right;
    tag2_odd_right <= tag1_odd_right;
    tag2_even_last <= tag1_even_last;
    tag2_odd_last <= tag1_odd_last;
    tag2_even_row <= tag1_even_row;
    tag2_odd_row <= tag1_odd_row;
    tag2_cur_row <= tag1_cur_row;
  end

  // Read data registers
  logic         data_even_clk;
  logic         data_odd_clk;
  logic         data_cur_clk;
  logic [127:0] data_even;
  logic [127:0] data_odd;
  logic [31:0]  data_cur;

  ofe_icg u_data_even_gate (
    .clk         (clk),
    .enable      (tag1_even || rst),
    .test_enable (scan_en),
    .gated_clk   (data_even_clk)
  );

  ofe_icg u_data_odd_gate (
    .clk         (clk),
    .enable      (tag1_odd || rst),
    .test_enable (scan_en),
    .gated_clk   (data_odd_clk)
  );

  ofe_icg u_data_cur_gate (
    .clk         (clk),
    .enable      (tag1_cur || rst),
    .test_enable (scan_en),
    .gated_clk   (data_cur_clk)
  );

  always_ff @(posedge data_even_clk) data_even <= rp_rdata[127:0];
  always_ff @(posedge data_odd_clk) data_odd <= rp_rdata[255:128];
  always_ff @(posedge data_cur_clk) data_cur <= tag1_cur_high ? cp_rdata[63:32] : cp_rdata[31:0];

  // ==========================================================================
  // Block row assembly
  // ==========================================================================

  // Write parameters take over the issue parameters a cycle after a block's
  // first read, when the last data of the previous block has been written.
  logic [4:0]       write_shift;
  logic [6:0]       write_right_mask;
  logic [6:0][5:0]  write_rows;
  logic [7:0]       write_frac;

  // Window row of each buffer row, clamped on its own
  function automatic logic [5:0] window_row(input logic signed [7:0] first, input logic [2:0] index);
    logic signed [8:0] row;
    row = 9'(first) + 9'(index);
    if (row < 9'sd0) begin
      return 6'd0;
    end
    if (row > 9'sd63) begin
      return 6'd63;
    end
    return 6'(row);
  endfunction

  always_ff @(posedge clk) begin
    if (start_1) begin
      write_shift <= fetch_shift;
      write_right_mask <= fetch_right_mask;
      for (int j = 0; j < 7; j++) begin
        write_rows[j] <= window_row(fetch_row_first, 3'(j));
      end
      write_frac <= fetch_frac;
    end
  end

  // The seven samples of a row are cut from a 38-pixel span: six copies of
  // the word's first pixel, the word, and either the next word or sixteen
  // copies of its last pixel.
  function automatic logic [55:0] cut_row(input logic [127:0] data, input logic right, input logic [4:0] shift);
    logic [303:0] span;
    span = {right ? data : {16{data[127:120]}}, data, {6{data[7:0]}}};
    return 56'(span >> {shift, 3'b000});
  endfunction

  logic [55:0] cut_even;
  logic [55:0] cut_odd;
  logic [55:0] row_data_even;
  logic [55:0] row_data_odd;
  logic [55:0] left_even;
  logic [55:0] left_odd;
  logic        left_even_clk;
  logic        left_odd_clk;

  assign cut_even = cut_row(data_even, tag2_even_right, write_shift);
  assign cut_odd = cut_row(data_odd, tag2_odd_right, write_shift);

  ofe_icg u_left_even_gate (
    .clk         (clk),
    .enable      ((tag2_even && !tag2_even_last) || rst),
    .test_enable (scan_en),
    .gated_clk   (left_even_clk)
  );

  ofe_icg u_left_odd_gate (
    .clk         (clk),
    .enable      ((tag2_odd && !tag2_odd_last) || rst),
    .test_enable (scan_en),
    .gated_clk   (left_odd_clk)
  );

  always_ff @(posedge left_even_clk) left_even <= cut_even;
  always_ff @(posedge left_odd_clk) left_odd <= cut_odd;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      row_data_even[8*k +: 8] = tag2_even_right && !write_right_mask[k] ? left_even[8*k +: 8] : cut_even[8*k +: 8];
      row_data_odd[8*k +: 8] = tag2_odd_right && !write_right_mask[k] ? left_odd[8*k +: 8] : cut_odd[8*k +: 8];
    end
  end

  // ==========================================================================
  // Fetch and compute buffers
  // ==========================================================================

  // A read row feeds every buffer row whose clamped window row it is, so
  // rows beyond the window edge repeat the edge row.
  logic [6:0]  write_even;
  logic [6:0]  write_odd;
  logic [6:0][55:0] fetch_ref;
  logic [3:0][31:0] fetch_cur;
  logic [7:0]  fetch_buffer_frac;
  logic [6:0][55:0] compute_ref;
  logic [3:0][31:0] compute_cur;
  logic [7:0]  compute_frac;
  logic        buffer_full;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      write_even[j] = tag2_even && tag2_even_last && tag2_even_row == write_rows[j];
      write_odd[j] = tag2_odd && tag2_odd_last && tag2_odd_row == write_rows[j];
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_fetch_ref
    logic        row_clk;
    logic [55:0] row;

    ofe_icg u_gate (
      .clk         (clk),
      .enable      (write_even[j] || write_odd[j] || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_odd[j] ? row_data_odd : row_data_even;
    end

    assign fetch_ref[j] = row;
  end

  for (genvar j = 0; j < 4; j++) begin : g_fetch_cur
    logic        row_clk;
    logic [31:0] row;

    ofe_icg u_gate (
      .clk         (clk),
      .enable      ((tag2_cur && tag2_cur_row == 2'(j)) || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= data_cur;
    end

    assign fetch_cur[j] = row;
  end

  always_ff @(posedge clk) begin
    if (start_2) begin
      fetch_buffer_frac <= write_frac;
    end
  end

  // The buffer counts as full from the cycle after its block's last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (transfer) begin
        buffer_full <= 1'b0;
      end else if (finish_2) begin
        buffer_full <= 1'b1;
      end
      if (fetch_start && !transfer) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (transfer && !fetch_start) begin
        buffer_count <= buffer_count - 2'd1;
      end
      if (!pass1_active) begin
        buffer_full <= 1'b0;
        buffer_count <= '0;
      end
    end
  end

  assign transfer = buffer_full && (!compute_busy || compute_row == 3'd6);

  logic compute_clk;

  ofe_icg u_compute_gate (
    .clk         (clk),
    .enable      (transfer || rst),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    compute_ref <= fetch_ref;
    compute_cur <= fetch_cur;
    compute_frac <= fetch_buffer_frac;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compute_busy <= 1'b0;
      compute_row <= '0;
    end else if (transfer) begin
      compute_busy <= 1'b1;
      compute_row <= '0;
    end else if (compute_busy) begin
      compute_busy <= compute_row != 3'd6;
      compute_row <= compute_row == 3'd6 ? 3'd0 : compute_row + 3'd1;
    end
  end

  // ==========================================================================
  // Warp and gradients
  // ==========================================================================

  logic         warp_clk;
  logic [127:0] gradient_rows;
  logic [1:0]   cur_index;

  ofe_icg u_warp_gate (
    .clk         (clk),
    .enable      (pass1_active || rst),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  assign cur_index = 2'(compute_row - 3'd3);

  ofe_warp u_warp (
    .clk      (warp_clk),
    .frac_u   (compute_frac[3:0]),
    .frac_v   (compute_frac[7:4]),
    .alpha2   (alpha2_tile),
    .ref_row  (compute_ref[compute_row]),
    .cur_row  (compute_cur[cur_index]),
    .gradient (gradient_rows)
  );

  // Gradient row r of a block leaves the warp six cycles after reference
  // row r + 3 entered it, and the lanes finish it nine cycles later.
  logic [5:0] gradient_delay;
  logic [8:0] result_delay;
  logic       gradient_valid;
  logic       result_valid;
  logic [7:0] gradient_count;
  logic [7:0] result_count;

  assign gradient_valid = gradient_delay[5];
  assign result_valid = result_delay[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_delay <= '0;
      result_delay <= '0;
      gradient_count <= '0;
      result_count <= '0;
    end else begin
      gradient_delay <= {gradient_delay[4:0], compute_busy && compute_row >= 3'd3};
      result_delay <= {result_delay[7:0], gradient_valid};
      if (gradient_valid) begin
        gradient_count <= gradient_count + 8'd1;
      end
      if (result_valid) begin
        result_count <= result_count + 8'd1;
      end
      if (!pass1_active) begin
        gradient_delay <= '0;
        result_delay <= '0;
        gradient_count <= '0;
        result_count <= '0;
      end
    end
  end

  assign pass1_written = pass1_active && result_valid && result_count == 8'd255;

  // Counts run in block order, address 8 y + x div 4 interleaves them.
  logic [1:0] gradient_row;
  logic [5:0] gradient_block;

  assign gradient_row = gradient_count[1:0];
  assign gradient_block = gradient_count[7:2];

  // ==========================================================================
  // Vector select schedule
  // ==========================================================================

  logic [2:0] lane_load_step;
  logic [5:0] lane_load_block;
  logic       row0_event;
  logic       row3_event;

  assign row0_event = gradient_valid && gradient_row == 2'd0 && gradient_block != 6'd63;
  assign row3_event = gradient_valid && gradient_row == 2'd3 && gradient_block != 6'd63;

  // Steps 1 to 3 follow pixel row 3 with the right, own and down vectors.
  // A new tile first asks for its fetch vector in step 5, then loads block
  // 0's up and left vectors in steps 6 and 7 and goes on with step 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_load_step <= '0;
      lane_load_block <= '0;
      next_asked <= 1'b0;
    end else begin
      if (tile_accept) begin
        lane_load_step <= 3'd5;
        lane_load_block <= '0;
      end else if (row3_event) begin
        lane_load_step <= 3'd1;
        lane_load_block <= gradient_block + 6'd1;
      end else if (lane_load_step == 3'd7) begin
        lane_load_step <= 3'd1;
      end else if (lane_load_step == 3'd3) begin
        lane_load_step <= '0;
      end else if (lane_load_step != 3'd0) begin
        lane_load_step <= lane_load_step + 3'd1;
      end
      next_asked <= target_request == ToNext;
    end
  end

  logic [7:0] request_word;
  logic [5:0] request_block;

  // The block vector reaches the lanes unregistered, a cycle after the
  // neighbours, so its block is requested a cycle after their word.
  assign request_word = 8'(sweep_cycle - 9'(LaneStart - 1));
  assign request_block = {3'((sweep_cycle - 9'(LaneStart)) >> 5), 3'(sweep_cycle - 9'(LaneStart))};

  always_comb begin
    index_request = '0;
    target_request = ToNone;
    if (sweep_active) begin
      index_request = request_block;
      target_request = ToLane;
    end else if (row0_event) begin
      index_request = neighbour(gradient_block + 6'd1, ToUp);
      target_request = ToUp;
    end else if (row3_event) begin
      index_request = neighbour(gradient_block + 6'd1, ToLeft);
      target_request = ToLeft;
    end else if (lane_load_step == 3'd1) begin
      index_request = neighbour(lane_load_block, ToRight);
      target_request = ToRight;
    end else if (lane_load_step == 3'd2) begin
      index_request = lane_load_block;
      target_request = ToOwn;
    end else if (lane_load_step == 3'd3) begin
      index_request = neighbour(lane_load_block, ToDown);
      target_request = ToDown;
    end else if (lane_load_step == 3'd6) begin
      index_request = neighbour(lane_load_block, ToUp);
      target_request = ToUp;
    end else if (lane_load_step == 3'd7) begin
      index_request = neighbour(lane_load_block, ToLeft);
      target_request = ToLeft;
    end else if (pass1_active && !next_valid && !next_asked && !next_load && blocks_loaded != 7'd64) begin
      index_request = 6'(blocks_loaded);
      target_request = ToNext;
    end
  end

  // ==========================================================================
  // Sweep line buffer
  // ==========================================================================

  // Word w of the previous field is read in sweep cycle w. It reaches line
  // word 8 in cycle w + 10, when the lanes take it with its upper, lower,
  // left and right neighbours.

  logic         line_clk;
  logic         line_shift;
  logic         edge_left;
  logic         edge_right;
  logic         edge_top;
  logic         edge_bottom;
  logic [16:0][127:0] line;
  logic [127:0] field_rdata;

  assign field_rdata = sweep_from_b ? fb_rdata : fa_rdata;

  // The line shifts in sweep cycles 1 to 265, decided a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_shift <= 1'b0;
    end else begin
      line_shift <= sweep_active && sweep_cycle <= 9'd264;
    end
  end

  // Tile edges of the word that enters the lanes, registered a cycle ahead
  always_ff @(posedge clk) begin
    edge_left <= request_word[2:0] == 3'd0;
    edge_right <= request_word[2:0] == 3'd7;
    edge_top <= request_word[7:3] == 5'd0;
    edge_bottom <= request_word[7:3] == 5'd31;
  end

  ofe_icg u_line_gate (
    .clk         (clk),
    .enable      (line_shift || rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {line[15:0], field_rdata};
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0][3:0][15:0] lane_u;
  logic [3:0][3:0][15:0] lane_v;
  logic [31:0]           block_vector;
  logic [3:0][31:0]      lane_flow;
  logic        lane_clk;

  function automatic logic [15:0] field_u(input logic [127:0] word, input int index);
    return word[32*index +: 16];
  endfunction

  function automatic logic [15:0] field_v(input logic [127:0] word, input int index);
    return word[32*index+16 +: 16];
  endfunction

  // Neighbours in the order left, right, up, down
  for (genvar c = 0; c < 4; c++) begin : g_neighbours
    always_comb begin
      if (sweep_active) begin
        lane_u[c][0] = c > 0 ? field_u(line[8], c - 1) : !edge_left ? field_u(line[9], 3) : field_u(line[8], 0);
        lane_v[c][0] = c > 0 ? field_v(line[8], c - 1) : !edge_left ? field_v(line[9], 3) : field_v(line[8], 0);
        lane_u[c][1] = c < 3 ? field_u(line[8], c + 1) : !edge_right ? field_u(line[7], 0) : field_u(line[8], 3);
        lane_v[c][1] = c < 3 ? field_v(line[8], c + 1) : !edge_right ? field_v(line[7], 0) : field_v(line[8], 3);
        lane_u[c][2] = !edge_top ? field_u(line[16], c) : field_u(line[8], c);
        lane_v[c][2] = !edge_top ? field_v(line[16], c) : field_v(line[8], c);
        lane_u[c][3] = !edge_bottom ? field_u(line[0], c) : field_u(line[8], c);
        lane_v[c][3] = !edge_bottom ? field_v(line[0], c) : field_v(line[8], c);
      end else begin
        lane_u[c][0] = c == 0 ? vector_left[15:0] : vector_own[15:0];
        lane_v[c][0] = c == 0 ? vector_left[31:16] : vector_own[31:16];
        lane_u[c][1] = c == 3 ? vector_right[15:0] : vector_own[15:0];
        lane_v[c][1] = c == 3 ? vector_right[31:16] : vector_own[31:16];
        lane_u[c][2] = gradient_row == 2'd0 ? vector_up[15:0] : vector_own[15:0];
        lane_v[c][2] = gradient_row == 2'd0 ? vector_up[31:16] : vector_own[31:16];
        lane_u[c][3] = gradient_row == 2'd3 ? vector_down[15:0] : vector_own[15:0];
        lane_v[c][3] = gradient_row == 2'd3 ? vector_down[31:16] : vector_own[31:16];
      end
    end
  end

  ofe_icg u_lane_gate (
    .clk         (clk),
    .enable      (pass1_active || sweep_active || rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  assign block_vector = sweep_active ? vector_word : vector_own;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    ofe_hs_lane u_lane (
      .clk          (lane_clk),
      .u_left       (lane_u[c][0]),
      .u_right      (lane_u[c][1]),
      .u_up         (lane_u[c][2]),
      .u_down       (lane_u[c][3]),
      .v_left       (lane_v[c][0]),
      .v_right      (lane_v[c][1]),
      .v_up         (lane_v[c][2]),
      .v_down       (lane_v[c][3]),
      .block_vector (block_vector),
      .gradient     (sweep_active ? gr_rdata[32*c +: 32] : gradient_rows[32*c +: 32]),
      .flow         (lane_flow[c])
    );
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Sweep reads, gradient reads and writes run over 256 words each, from
  // sweep cycles 0, LaneStart - 1 and WriteStart, with their enables set a
  // cycle ahead.
  logic       sweep_read;
  logic       sweep_write;
  logic       gradient_read;
  logic [7:0] read_word;
  logic [7:0] write_word;
  logic [7:0] gradient_word;
  logic [7:0] pass1_word;
  logic [7:0] result_word;
  logic       sweep_begin;

  assign sweep_begin = (sweep_wait && !out_busy) || (sweep_active && sweep_cycle == 9'(SweepCycles - 1) && sweeps_left != 2'd0);
  assign read_word = sweep_cycle[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read <= 1'b0;
      sweep_write <= 1'b0;
      gradient_read <= 1'b0;
      write_word <= '0;
      gradient_word <= '0;
    end else begin
      if (sweep_begin) begin
        sweep_read <= 1'b1;
      end else if (sweep_read && read_word == 8'd255) begin
        sweep_read <= 1'b0;
      end
      if (sweep_active && sweep_cycle == 9'(LaneStart - 2)) begin
        gradient_read <= 1'b1;
      end else if (gradient_read && gradient_word == 8'd255) begin
        gradient_read <= 1'b0;
      end
      if (sweep_active && sweep_cycle == 9'(WriteStart - 1)) begin
        sweep_write <= 1'b1;
      end else if (sweep_write && write_word == 8'd255) begin
        sweep_write <= 1'b0;
      end
      if (gradient_read) begin
        gradient_word <= gradient_word + 8'd1;
      end
      if (sweep_write) begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  assign pass1_word = {gradient_count[7:5], gradient_count[1:0], gradient_count[4:2]};
  assign result_word = {result_count[7:5], result_count[1:0], result_count[4:2]};

  assign fa_ce = (pass1_active && result_valid) || (sweep_read && !sweep_from_b) || (sweep_write && sweep_from_b);
  assign fa_we = (pass1_active && result_valid) || (sweep_write && sweep_from_b);
  assign fa_addr = pass1_active ? result_word : sweep_from_b ? write_word : read_word;
  assign fa_wdata = lane_flow;

  assign fb_ce = (sweep_read && sweep_from_b) || (sweep_write && !sweep_from_b);
  assign fb_we = sweep_write && !sweep_from_b;
  assign fb_addr = sweep_from_b ? read_word : write_word;
  assign fb_wdata = lane_flow;

  assign gr_ce = (pass1_active && gradient_valid) || gradient_read;
  assign gr_we = pass1_active && gradient_valid;
  assign gr_addr = pass1_active ? pass1_word : gradient_word;
  assign gr_wdata = gradient_rows;

endmodule
