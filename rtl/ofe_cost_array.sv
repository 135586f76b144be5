// ---------------------------------------------------------------
// ofe_cost_array.sv  block search, minimum and sub-pixel fit
// ---------------------------------------------------------------

module ofe_cost_array #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         search_start,
  input  logic [3:0]   lambda,
  input  logic         row_start,
  input  logic         coarse_present,
  input  logic         prev_present,
  input  logic [1:0]   slot3,
  output logic         search_done,
  output logic [5:0]   rc_ce,
  output logic [47:0]  rc_addr,
  input  logic [767:0] rc_rdata,
  output logic         cc_ce,
  output logic [7:0]   cc_addr,
  input  logic [127:0] cc_rdata,
  output logic         vec_we,
  output logic [5:0]   vec_block,
  output logic [31:0]  vec_value,
  output logic [5:0]   seed_block,
  output logic         seed_coarse_on,
  output logic         seed_prev_on,
  input  logic         seed_coarse_valid,
  input  logic [6:0]   seed_coarse_x,
  input  logic [5:0]   seed_coarse_y,
  input  logic [6:0]   seed_prev_x,
  input  logic [5:0]   seed_prev_y,
  input  logic         seed_left_valid,
  input  logic [6:0]   seed_left_x,
  input  logic [5:0]   seed_left_y,
  output logic         left_clear,
  output logic         left_we,
  output logic [2:0]   left_row,
  output logic [6:0]   left_u,
  output logic [6:0]   left_v
);

  // A lane scores one grid column. With fewer than five lanes a seed takes
  // a second pass over the remaining columns, and lanes beyond five would
  // have no column to score, so they are not built.
  localparam int COLUMNS    = 5;
  localparam int ACTIVE     = (LANES < COLUMNS) ? LANES : COLUMNS;
  localparam int PASSES     = (COLUMNS + ACTIVE - 1) / ACTIVE;
  localparam int LAST_PASS  = PASSES - 1;
  localparam int STORED     = LAST_PASS * ACTIVE;

  // ---------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------

  // Each seed pass is a frame of five cycles. Patch row p of a frame is
  // scored in the frame's cycle p, so rows 5 to 7 overlap rows 0 to 2 of
  // the next frame. A search opens with an empty frame that prepares the
  // first seed, and runs on until the lanes have drained.

  logic       start;
  logic       running;
  logic       sequencing;
  logic [2:0] phase;
  logic       frame_end;
  logic       select;
  logic       prepare;
  logic       drained;

  assign start = search_start & ~running;
  assign frame_end = sequencing & (phase == 3'd4);
  assign prepare = sequencing & (phase == 3'd1);
  assign select = sequencing & (phase == 3'd0);

  always_ff @(posedge clk)
    if (rst)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (search_done)
      running <= 1'b0;

  always_ff @(posedge clk)
    if (rst)
      sequencing <= 1'b0;
    else if (start)
      sequencing <= 1'b1;
    else if (frame_end & drained)
      sequencing <= 1'b0;

  // The search opens in the last two cycles of a dummy frame, which give
  // the seed unit time to answer for block 0.
  always_ff @(posedge clk)
    if (start)
      phase <= 3'd3;
    else if (frame_end)
      phase <= 3'd0;
    else if (sequencing)
      phase <= phase + 3'd1;

  // Search settings
  logic [1:0] slot;
  logic [5:0] penalty [5];

  always_ff @(posedge clk)
    if (rst) begin
      seed_coarse_on <= 1'b0;
      seed_prev_on <= 1'b0;
    end else if (start) begin
      seed_coarse_on <= coarse_present;
      seed_prev_on <= prev_present;
    end

  always_ff @(posedge clk)
    if (start) begin
      slot <= slot3;
      for (int m = 0; m < 5; m++)
        penalty[m] <= 6'(lambda * m);
    end

  assign left_clear = start & row_start;

  // ---------------------------------------------------------------
  // Seed preparation
  // ---------------------------------------------------------------

  // Block, seed and pass of the frame that the next preparation sets up
  logic       next_valid;
  logic [5:0] next_block;
  logic [1:0] next_seed;
  logic [2:0] next_pass;

  always_ff @(posedge clk)
    if (rst)
      next_valid <= 1'b0;
    else if (start)
      next_valid <= 1'b1;
    else if (prepare & (next_block == 6'd63) & (next_seed == 2'd2) & (next_pass == 3'(LAST_PASS)))
      next_valid <= 1'b0;

  always_ff @(posedge clk)
    if (start) begin
      next_block <= 6'd0;
      next_seed <= 2'd0;
      next_pass <= 3'd0;
    end else if (prepare) begin
      if (next_pass != 3'(LAST_PASS))
        next_pass <= next_pass + 3'd1;
      else begin
        next_pass <= 3'd0;
        if (next_seed != 2'd2)
          next_seed <= next_seed + 2'd1;
        else begin
          next_seed <= 2'd0;
          next_block <= next_block + 6'd1;
        end
      end
    end

  assign seed_block = next_block;

  // Word position P of a patch corner, as P div 6 and P mod 6
  function automatic logic [4:0] corner_word(input logic [4:0] word, input logic [1:0] ring_slot);
    logic [2:0] slot_sum;
    logic [1:0] stripe_slot;
    logic [4:0] position;
    slot_sum = {1'b0, ring_slot} + {1'b0, word[4:3]};
    stripe_slot = 2'((slot_sum >= 3'd3) ? slot_sum - 3'd3 : slot_sum);
    position = {stripe_slot, word[2:0]};
    corner_word = {2'(position / 5'd6), 3'(position % 5'd6)};
  endfunction

  // The newest frame's seed, and the one before it for its last read
  logic        new_valid;
  logic        new_present;
  logic [5:0]  new_block;
  logic [1:0]  new_seed;
  logic [2:0]  new_pass;
  logic [6:0]  new_x;
  logic [5:0]  new_y;
  logic [5:0]  new_rotation;
  logic [3:0]  new_offset;
  logic [5:0]  new_bank_row;
  logic [11:0] new_bank_word;

  logic        old_read;
  logic [5:0]  old_y;
  logic [5:0]  old_rotation;
  logic [3:0]  old_offset;
  logic [5:0]  old_bank_row;
  logic [11:0] old_bank_word;

  // Neighbour seed of the next block, from the block winner
  logic [6:0] winner_x;
  logic [5:0] winner_y;
  logic [4:0] winner_word;

  // Seed of the next frame, chosen a cycle ahead
  logic       early_present;
  logic [6:0] early_x;
  logic [5:0] early_y;
  logic [4:0] early_word;
  logic [1:0] early_offset;
  logic [6:0] source_x;
  logic [5:0] source_y;
  logic       source_present;
  logic [6:0] read_x;

  always_comb begin
    source_x = seed_prev_x;
    source_y = seed_prev_y;
    source_present = 1'b1;
    if (next_pass != 3'd0) begin
      source_x = new_x;
      source_y = new_y;
      source_present = new_present;
    end else if (next_seed == 2'd0) begin
      source_x = seed_coarse_x;
      source_y = seed_coarse_y;
      source_present = seed_coarse_valid;
    end else if (next_seed == 2'd2) begin
      source_x = seed_left_x;
      source_y = seed_left_y;
      source_present = seed_left_valid;
    end
    read_x = source_x + 7'(next_pass * ACTIVE);
  end

  always_ff @(posedge clk)
    if (select) begin
      early_present <= source_present;
      early_x <= source_x;
      early_y <= source_y;
      early_word <= corner_word(read_x[6:2], slot);
      early_offset <= read_x[1:0];
    end

  // Seed 3 from the winner of the block to the left
  logic        take_winner;
  logic [5:0]  prepared_y;
  logic [4:0]  prepared_word;
  logic [2:0]  rotation;
  logic [2:0]  bank_step;
  logic [2:0]  carry_sum;
  logic [5:0]  read_rotation;
  logic [5:0]  read_bank_row;
  logic [11:0] read_bank_word;

  assign take_winner = (next_seed == 2'd2) & (next_block[2:0] != 3'd0) & (next_pass == 3'd0);
  assign prepared_y = take_winner ? winner_y : early_y;
  assign prepared_word = take_winner ? winner_word : early_word;

  always_comb begin
    rotation = 3'(({1'b0, prepared_word[2:0]} + {2'b00, prepared_y[0], prepared_y[0]}) % 4'd6);
    read_rotation = 6'd1 << rotation;
    bank_step = 3'd0;
    carry_sum = 3'd0;
    for (int b = 0; b < 6; b++) begin
      bank_step = 3'((4'(b) + 4'd6 - {1'b0, rotation}) % 4'd6);
      read_bank_row[b] = bank_step >= 3'd3;
      carry_sum = prepared_word[2:0] + bank_step % 3'd3;
      read_bank_word[2*b +: 2] = prepared_word[4:3] + 2'(carry_sum >= 3'd6);
    end
  end

  always_ff @(posedge clk)
    if (rst | start)
      new_valid <= 1'b0;
    else if (prepare)
      new_valid <= next_valid;

  always_ff @(posedge clk)
    if (prepare) begin
      new_present <= take_winner | early_present;
      new_block <= next_block;
      new_seed <= next_seed;
      new_pass <= next_pass;
      new_x <= take_winner ? winner_x : early_x;
      new_y <= prepared_y;
      new_rotation <= read_rotation;
      new_offset <= 4'd1 << (take_winner ? winner_x[1:0] : early_offset);
      new_bank_row <= read_bank_row;
      new_bank_word <= read_bank_word;
    end

  always_ff @(posedge clk)
    if (rst | start)
      old_read <= 1'b0;
    else if (prepare)
      old_read <= new_valid & new_present;

  always_ff @(posedge clk)
    if (prepare) begin
      old_y <= new_y;
      old_rotation <= new_rotation;
      old_offset <= new_offset;
      old_bank_row <= new_bank_row;
      old_bank_word <= new_bank_word;
    end

  // Frames in flight: the current one and the one before
  logic       info_valid [2];
  logic       info_present [2];
  logic [5:0] info_block [2];
  logic [1:0] info_seed [2];
  logic [2:0] info_pass [2];
  logic [6:0] info_x [2];
  logic [5:0] info_y [2];

  always_ff @(posedge clk)
    if (rst | start) begin
      info_valid[0] <= 1'b0;
      info_valid[1] <= 1'b0;
    end else if (frame_end) begin
      info_valid[0] <= new_valid;
      info_valid[1] <= info_valid[0];
    end

  assign drained = ~next_valid & ~new_valid & ~info_valid[0] & ~info_valid[1];

  always_ff @(posedge clk)
    if (frame_end) begin
      info_present[0] <= new_present;
      info_block[0] <= new_block;
      info_seed[0] <= new_seed;
      info_pass[0] <= new_pass;
      info_x[0] <= new_x;
      info_y[0] <= new_y;
      info_present[1] <= info_present[0];
      info_block[1] <= info_block[0];
      info_seed[1] <= info_seed[0];
      info_pass[1] <= info_pass[0];
      info_x[1] <= info_x[0];
      info_y[1] <= info_y[0];
    end

  // ---------------------------------------------------------------
  // Reference census reads
  // ---------------------------------------------------------------

  // A frame reads its rows 4 and 5 in phase 1 and rows 6 and 7 in phase 3.
  // The next frame reads rows 0 and 1 in phase 2 and rows 2 and 3 in
  // phase 4. The upper row of each pair reaches the lanes three cycles
  // after its address, in the phase that scores it.
  logic        read_old;
  logic        read_new;
  logic [1:0]  read_pair;
  logic        read_enable;
  logic [5:0]  read_y;
  logic [5:0]  issue_bank_row;
  logic [11:0] issue_bank_word;

  assign read_old = sequencing & (phase == 3'd3);
  assign read_new = sequencing & ((phase == 3'd1) | (phase == 3'd2) | (phase == 3'd4));

  always_comb
    case (phase)
      3'd1:    read_pair = 2'd2;
      3'd2:    read_pair = 2'd0;
      3'd3:    read_pair = 2'd3;
      default: read_pair = 2'd1;
    endcase

  assign read_enable = (read_new & new_valid & new_present) | (read_old & old_read);
  assign read_y = (read_old ? old_y : new_y) + {3'b000, read_pair, 1'b0};
  assign issue_bank_row = read_old ? old_bank_row : new_bank_row;
  assign issue_bank_word = read_old ? old_bank_word : new_bank_word;
  assign rc_ce = {6{read_enable}};

  always_comb
    for (int b = 0; b < 6; b++)
      rc_addr[8*b +: 8] = {read_y + 6'(issue_bank_row[b]), issue_bank_word[2*b +: 2]};

  // Alignment of each read, two cycles behind its address
  logic [5:0] tag_rotation [2];
  logic [3:0] tag_offset [2];

  always_ff @(posedge clk) begin
    tag_rotation[0] <= read_old ? old_rotation : new_rotation;
    tag_offset[0] <= read_old ? old_offset : new_offset;
    tag_rotation[1] <= tag_rotation[0];
    tag_offset[1] <= tag_offset[0];
  end

  // ---------------------------------------------------------------
  // Current census reads
  // ---------------------------------------------------------------

  // Block row y is read two cycles before lane row y starts the block
  logic       current_read;
  logic [1:0] current_row;
  logic [3:0] current_load;

  assign current_read = sequencing & new_valid & (new_seed == 2'd0) & (new_pass == 3'd0) & (phase != 3'd2);

  always_comb
    case (phase)
      3'd3:    current_row = 2'd0;
      3'd4:    current_row = 2'd1;
      3'd0:    current_row = 2'd2;
      default: current_row = 2'd3;
    endcase

  assign cc_ce = current_read;
  assign cc_addr = {new_block[5:3], current_row, new_block[2:0]};

  always_ff @(posedge clk)
    if (rst)
      current_load <= 4'd0;
    else
      current_load <= {4{current_read}} & (4'd1 << current_row);

  logic [3:0]   current_clk;
  logic [511:0] current_census;

  for (genvar y = 0; y < 4; y++) begin : g_current
    logic [127:0] census_row;

    ofe_icg u_gate (
      .clk         (clk),
      .enable      (current_load[y] | rst),
      .test_enable (scan_en),
      .gated_clk   (current_clk[y])
    );

    always_ff @(posedge current_clk[y])
      census_row <= cc_rdata;

    assign current_census[128*y +: 128] = census_row;
  end

  // ---------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------

  logic window_clk;

  ofe_icg u_window_gate (
    .clk         (clk),
    .enable      (running | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Macro outputs, registered before any logic
  logic [767:0] read_data;

  always_ff @(posedge window_clk)
    read_data <= rc_rdata;

  // Banks in patch order, then eight signatures from the column offset
  logic [127:0] patch_word [6];
  logic [383:0] upper_words;
  logic [383:0] lower_words;
  logic [255:0] upper_row;
  logic [255:0] lower_row;

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      patch_word[u] = '0;
      for (int r = 0; r < 6; r++)
        patch_word[u] = patch_word[u] | ({128{tag_rotation[1][r]}} & read_data[128*((r + u) % 6) +: 128]);
    end
    upper_words = {patch_word[2], patch_word[1], patch_word[0]};
    lower_words = {patch_word[5], patch_word[4], patch_word[3]};
    upper_row = '0;
    lower_row = '0;
    for (int o = 0; o < 4; o++) begin
      upper_row = upper_row | ({256{tag_offset[1][o]}} & upper_words[32*o +: 256]);
      lower_row = lower_row | ({256{tag_offset[1][o]}} & lower_words[32*o +: 256]);
    end
  end

  // The lower row of a pair is scored one cycle after the upper row. Each
  // row of the lanes loads the upper row of the newest read or the lower
  // row of the read before, as the phase of the next cycle requires.
  logic [255:0] second_row;
  logic [3:0]   take_second;
  logic [255:0] lane_row [4];

  always_comb
    case (phase)
      3'd4:    take_second = 4'b1110;
      3'd0:    take_second = 4'b0011;
      3'd1:    take_second = 4'b1000;
      3'd2:    take_second = 4'b1111;
      default: take_second = 4'b0000;
    endcase

  always_ff @(posedge window_clk) begin
    second_row <= lower_row;
    for (int y = 0; y < 4; y++)
      lane_row[y] <= take_second[y] ? second_row : upper_row;
  end

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  logic [9:0] lane_sum [ACTIVE];

  for (genvar l = 0; l < ACTIVE; l++) begin : g_lane
    ofe_cost_lane u_lane (
      .clk     (window_clk),
      .window  ({lane_row[3][32*l +: 128], lane_row[2][32*l +: 128], lane_row[1][32*l +: 128], lane_row[0][32*l +: 128]}),
      .current (current_census),
      .sum     (lane_sum[l])
    );
  end

  // ---------------------------------------------------------------
  // Row stage: columns, penalty and result fields
  // ---------------------------------------------------------------

  // Candidate row r of the frame before arrives in phase r
  logic       row_emit;
  logic       row_present;
  logic       row_first;
  logic       row_last;
  logic [5:0] row_block;
  logic [2:0] row_index;
  logic [9:0] row_cost [COLUMNS];
  logic [7:0] row_u [COLUMNS];
  logic [6:0] row_next_x [COLUMNS];
  logic [4:0] row_next_word [COLUMNS];
  logic [7:0] row_v;
  logic [5:0] row_next_y;

  logic [9:0] column_sum [COLUMNS];

  if (PASSES > 1) begin : g_stored
    // Sums of the earlier passes wait for the last pass of the seed
    logic [9:0] stored_sum [5][STORED];

    always_ff @(posedge clk)
      for (int q = 0; q < LAST_PASS; q++)
        if (info_pass[1] == 3'(q))
          for (int l = 0; l < ACTIVE; l++)
            stored_sum[phase][q*ACTIVE + l] <= lane_sum[l];

    for (genvar c = 0; c < STORED; c++) begin : g_early
      assign column_sum[c] = stored_sum[phase][c];
    end
  end

  for (genvar c = STORED; c < COLUMNS; c++) begin : g_late
    assign column_sum[c] = lane_sum[c - STORED];
  end

  // Penalty, winner vector and the neighbour seed it would give
  logic [9:0] column_cost [COLUMNS];
  logic [7:0] column_u [COLUMNS];
  logic [6:0] column_next_x [COLUMNS];
  logic [7:0] candidate_v;
  logic [5:0] candidate_next_y;
  logic [2:0] row_distance;
  logic [2:0] column_distance;
  logic [6:0] corner_x;
  logic [6:0] corner_y;

  always_comb begin
    row_distance = (phase > 3'd2) ? phase - 3'd2 : 3'd2 - phase;
    column_distance = 3'd0;
    corner_x = 7'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_distance = (c > 2) ? 3'(c - 2) : 3'(2 - c);
      column_cost[c] = column_sum[c] + 10'(penalty[row_distance + column_distance]);
      corner_x = info_x[1] + 7'(c);
      column_u[c] = 8'(corner_x) - 8'd32 - {3'b000, info_block[1][2:0], 2'b00};
      column_next_x[c] = (corner_x > 7'd86) ? 7'd88 : corner_x + 7'd2;
    end
    corner_y = {1'b0, info_y[1]} + 7'(phase);
    candidate_v = 8'(corner_y) - 8'd16 - {3'b000, info_block[1][5:3], 2'b00};
    if (corner_y < 7'd2)
      candidate_next_y = 6'd0;
    else if (corner_y > 7'd58)
      candidate_next_y = 6'd56;
    else
      candidate_next_y = 6'(corner_y - 7'd2);
  end

  always_ff @(posedge clk) begin
    row_emit <= sequencing & info_valid[1] & (info_pass[1] == 3'(LAST_PASS));
    row_present <= info_present[1];
    row_first <= (info_seed[1] == 2'd0) & (phase == 3'd0);
    row_last <= (info_seed[1] == 2'd2) & (phase == 3'd4);
    row_block <= info_block[1];
    row_index <= phase;
    for (int c = 0; c < COLUMNS; c++) begin
      row_cost[c] <= column_cost[c];
      row_u[c] <= column_u[c];
      row_next_x[c] <= column_next_x[c];
      row_next_word[c] <= corner_word(column_next_x[c][6:2], slot);
    end
    row_v <= candidate_v;
    row_next_y <= candidate_next_y;
  end

  // ---------------------------------------------------------------
  // Minimum
  // ---------------------------------------------------------------

  // Entry 0 is the running minimum and entries 1 to 5 are the row's
  // columns in candidate order, so an entry wins a tie against every
  // entry after it.
  logic       best_valid;
  logic [9:0] best_cost;
  logic [2:0] best_column;
  logic [2:0] best_row;
  logic [7:0] best_u;
  logic [7:0] best_v;
  logic [6:0] best_next_x;
  logic [4:0] best_next_word;
  logic [5:0] best_next_y;
  logic [9:0] best_left;
  logic [9:0] best_right;
  logic [9:0] best_up;
  logic [9:0] best_down;
  logic       best_down_wait;
  logic [9:0] above_cost [COLUMNS];

  logic [9:0] entry_cost [6];
  logic       entry_valid [6];
  logic       entry_less [6][6];
  logic [5:0] win;

  always_comb begin
    entry_cost[0] = best_cost;
    entry_valid[0] = best_valid & ~row_first;
    for (int c = 0; c < COLUMNS; c++) begin
      entry_cost[c+1] = row_cost[c];
      entry_valid[c+1] = row_present;
    end
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++)
        entry_less[i][j] = 1'b0;
    for (int i = 1; i < 6; i++)
      for (int j = 0; j < 5; j++)
        if (j < i) begin
          entry_less[i][j] = entry_cost[i] < entry_cost[j];
          entry_less[j][i] = ~entry_less[i][j];
        end
    for (int i = 0; i < 6; i++) begin
      win[i] = entry_valid[i];
      for (int j = 0; j < 6; j++)
        if (j != i)
          win[i] = win[i] & (~entry_valid[j] | entry_less[i][j]);
    end
  end

  // Fields of the winning entry. Entry 0 keeps the running minimum's own
  // fields, so the registers load every emitted row and no enable waits
  // for the compare.
  logic       column_won;
  logic [9:0] pick_cost;
  logic [2:0] pick_column;
  logic [2:0] pick_row;
  logic [7:0] pick_u;
  logic [7:0] pick_v;
  logic [6:0] pick_next_x;
  logic [4:0] pick_next_word;
  logic [5:0] pick_next_y;
  logic [9:0] pick_left;
  logic [9:0] pick_right;
  logic [9:0] pick_up;

  always_comb begin
    column_won = |win[5:1];
    pick_cost = {10{win[0]}} & best_cost;
    pick_column = {3{win[0]}} & best_column;
    pick_row = ({3{win[0]}} & best_row) | ({3{column_won}} & row_index);
    pick_u = {8{win[0]}} & best_u;
    pick_v = ({8{win[0]}} & best_v) | ({8{column_won}} & row_v);
    pick_next_x = {7{win[0]}} & best_next_x;
    pick_next_word = {5{win[0]}} & best_next_word;
    pick_next_y = ({6{win[0]}} & best_next_y) | ({6{column_won}} & row_next_y);
    pick_left = {10{win[0]}} & best_left;
    pick_right = {10{win[0]}} & best_right;
    pick_up = {10{win[0]}} & best_up;
    for (int c = 0; c < COLUMNS; c++) begin
      pick_cost = pick_cost | ({10{win[c+1]}} & row_cost[c]);
      pick_column = pick_column | ({3{win[c+1]}} & 3'(c));
      pick_u = pick_u | ({8{win[c+1]}} & row_u[c]);
      pick_next_x = pick_next_x | ({7{win[c+1]}} & row_next_x[c]);
      pick_next_word = pick_next_word | ({5{win[c+1]}} & row_next_word[c]);
      pick_up = pick_up | ({10{win[c+1]}} & above_cost[c]);
      if (c > 0)
        pick_left = pick_left | ({10{win[c+1]}} & row_cost[c-1]);
      if (c < COLUMNS - 1)
        pick_right = pick_right | ({10{win[c+1]}} & row_cost[c+1]);
    end
  end

  always_ff @(posedge clk)
    if (rst)
      best_valid <= 1'b0;
    else if (row_emit)
      best_valid <= |win;

  always_ff @(posedge clk)
    if (rst)
      best_down_wait <= 1'b0;
    else if (row_emit)
      best_down_wait <= column_won & (row_index != 3'd4);

  always_ff @(posedge clk)
    if (row_emit) begin
      best_cost <= pick_cost;
      best_column <= pick_column;
      best_row <= pick_row;
      best_u <= pick_u;
      best_v <= pick_v;
      best_next_x <= pick_next_x;
      best_next_word <= pick_next_word;
      best_next_y <= pick_next_y;
      best_left <= pick_left;
      best_right <= pick_right;
      best_up <= pick_up;
      for (int c = 0; c < COLUMNS; c++)
        above_cost[c] <= row_cost[c];
    end

  // The cost below the winner arrives with the next row of its seed
  always_ff @(posedge clk)
    if (row_emit & win[0] & best_down_wait)
      best_down <= row_cost[best_column];

  // Winner of the block, kept for the next block's neighbour seed
  logic       fit_capture;
  logic [5:0] fit_block;

  always_ff @(posedge clk)
    if (row_emit & row_last) begin
      winner_x <= pick_next_x;
      winner_word <= pick_next_word;
      winner_y <= pick_next_y;
      fit_block <= row_block;
    end

  always_ff @(posedge clk)
    if (rst)
      fit_capture <= 1'b0;
    else
      fit_capture <= row_emit & row_last;

  // ---------------------------------------------------------------
  // Sub-pixel fit
  // ---------------------------------------------------------------

  // Capture, magnitude, saturation, three quotient bits, output
  logic [5:0] fit_stage;

  always_ff @(posedge clk)
    if (rst)
      fit_stage <= 6'd0;
    else
      fit_stage <= {fit_stage[4:0], fit_capture};

  logic signed [11:0] numerator [2];
  logic signed [12:0] denominator [2];
  logic               on_edge [2];
  logic               negative [2];
  logic               zero [2];
  logic               saturated [2];
  logic [11:0]        absolute [2];
  logic [12:0]        remainder [2];
  logic [12:0]        doubled [2];
  logic [2:0]         quotient [2];
  logic [7:0]         whole [2];
  logic [3:0]         magnitude [2];
  logic signed [15:0] component [2];

  always_ff @(posedge clk)
    if (fit_capture) begin
      numerator[0] <= $signed({2'b00, best_left}) - $signed({2'b00, best_right});
      denominator[0] <= $signed({3'b000, best_left}) + $signed({3'b000, best_right}) - $signed({2'b00, best_cost, 1'b0});
      on_edge[0] <= (best_column == 3'd0) | (best_column == 3'd4);
      numerator[1] <= $signed({2'b00, best_up}) - $signed({2'b00, best_down});
      denominator[1] <= $signed({3'b000, best_up}) + $signed({3'b000, best_down}) - $signed({2'b00, best_cost, 1'b0});
      on_edge[1] <= (best_row == 3'd0) | (best_row == 3'd4);
      whole[0] <= best_u;
      whole[1] <= best_v;
    end

  always_comb
    for (int a = 0; a < 2; a++)
      doubled[a] = {remainder[a][11:0], 1'b0};

  always_ff @(posedge clk)
    for (int a = 0; a < 2; a++)
      if (fit_stage[0]) begin
        negative[a] <= numerator[a] < 0;
        zero[a] <= on_edge[a] | (denominator[a] <= 0) | (numerator[a] == 0);
        absolute[a] <= 12'(numerator[a] < 0 ? -numerator[a] : numerator[a]);
      end

  always_ff @(posedge clk)
    for (int a = 0; a < 2; a++)
      if (fit_stage[1]) begin
        saturated[a] <= $signed({1'b0, absolute[a]}) >= denominator[a];
        remainder[a] <= {1'b0, absolute[a]};
        quotient[a] <= 3'd0;
      end else if (|fit_stage[4:2]) begin
        if ($signed(doubled[a]) >= denominator[a]) begin
          remainder[a] <= 13'($signed(doubled[a]) - denominator[a]);
          quotient[a] <= {quotient[a][1:0], 1'b1};
        end else begin
          remainder[a] <= doubled[a];
          quotient[a] <= {quotient[a][1:0], 1'b0};
        end
      end

  always_comb
    for (int a = 0; a < 2; a++) begin
      magnitude[a] = saturated[a] ? 4'd8 : {1'b0, quotient[a]};
      if (zero[a])
        component[a] = {{4{whole[a][7]}}, whole[a], 4'd0};
      else if (negative[a])
        component[a] = {{4{whole[a][7]}}, whole[a], 4'd0} - 16'(magnitude[a]);
      else
        component[a] = {{4{whole[a][7]}}, whole[a], 4'd0} + 16'(magnitude[a]);
    end

  // ---------------------------------------------------------------
  // Block vector and right-column winner
  // ---------------------------------------------------------------

  always_ff @(posedge clk)
    if (rst) begin
      vec_we <= 1'b0;
      left_we <= 1'b0;
    end else begin
      vec_we <= fit_stage[5];
      left_we <= fit_stage[5] & (fit_block[2:0] == 3'd7);
    end

  always_ff @(posedge clk)
    if (fit_stage[5]) begin
      vec_block <= fit_block;
      vec_value <= {component[1], component[0]};
      left_row <= fit_block[5:3];
      left_u <= whole[0][6:0];
      left_v <= whole[1][6:0];
    end

  always_ff @(posedge clk)
    if (rst)
      search_done <= 1'b0;
    else
      search_done <= vec_we & (vec_block == 6'd63);

endmodule
