// ---------------------------------------------------------------
// ofe_seed.sv  seed vectors of the tile, rounded and clamped
// ---------------------------------------------------------------

module ofe_seed (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vec_valid,
  input  logic         vec_prev,
  input  logic [3:0]   vec_index,
  input  logic [127:0] vec_data,
  input  logic [5:0]   seed_block,
  input  logic         seed_coarse_on,
  input  logic         seed_prev_on,
  output logic         seed_coarse_valid,
  output logic [6:0]   seed_coarse_x,
  output logic [5:0]   seed_coarse_y,
  output logic [6:0]   seed_prev_x,
  output logic [5:0]   seed_prev_y,
  output logic         seed_left_valid,
  output logic [6:0]   seed_left_x,
  output logic [5:0]   seed_left_y,
  input  logic         left_clear,
  input  logic         left_we,
  input  logic [2:0]   left_row,
  input  logic [6:0]   left_u,
  input  logic [6:0]   left_v
);

  // Seeds are kept as whole pixels saturated to 7 bits. A patch corner
  // moves at most 58 columns or 42 rows from the zero seed's corner before
  // it clamps, so the saturation never changes a clamped seed.

  function automatic logic [6:0] round_seed(input logic [15:0] value, input logic coarse);
    logic signed [17:0] wide;
    logic signed [17:0] pixels;
    wide = coarse ? $signed({value[15], value, 1'b0}) : $signed({{2{value[15]}}, value});
    pixels = (wide + 18'sd8) >>> 4;
    if (pixels > 18'sd63)
      round_seed = 7'h3f;
    else if (pixels < -18'sd64)
      round_seed = 7'h40;
    else
      round_seed = pixels[6:0];
  endfunction

  // Patch corner in the window: clamp(base + seed, 0, limit)
  function automatic logic [6:0] patch_corner(input logic [5:0] base, input logic [6:0] seed, input logic [6:0] limit);
    logic signed [7:0] corner;
    corner = $signed({2'b00, base}) + $signed({seed[6], seed});
    if (corner < 8'sd0)
      patch_corner = 7'd0;
    else if (corner > $signed({1'b0, limit}))
      patch_corner = limit;
    else
      patch_corner = corner[6:0];
  endfunction

  // ---------------------------------------------------------------
  // Vector beats
  // ---------------------------------------------------------------

  logic [55:0] beat_seeds;

  always_comb
    for (int i = 0; i < 4; i++)
      beat_seeds[14*i +: 14] = {round_seed(vec_data[32*i + 16 +: 16], ~vec_prev), round_seed(vec_data[32*i +: 16], ~vec_prev)};

  // Coarse seeds, one clock gate for each beat
  logic [223:0] coarse_seeds;

  for (genvar n = 0; n < 4; n++) begin : g_coarse
    logic        beat_clk;
    logic [55:0] seeds;

    ofe_icg u_gate (
      .clk         (clk),
      .enable      ((vec_valid & ~vec_prev & (vec_index == 4'(n))) | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk)
      seeds <= beat_seeds;

    assign coarse_seeds[56*n +: 56] = seeds;
  end

  // Previous-frame seeds, one clock gate for each beat
  logic [895:0] prev_seeds;

  for (genvar n = 0; n < 16; n++) begin : g_prev
    logic        beat_clk;
    logic [55:0] seeds;

    ofe_icg u_gate (
      .clk         (clk),
      .enable      ((vec_valid & vec_prev & (vec_index == 4'(n))) | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk)
      seeds <= beat_seeds;

    assign prev_seeds[56*n +: 56] = seeds;
  end

  // ---------------------------------------------------------------
  // Winners of the previous tile's right column
  // ---------------------------------------------------------------

  logic [6:0] left_winner_u [8];
  logic [6:0] left_winner_v [8];
  logic [7:0] left_present;

  always_ff @(posedge clk)
    if (rst | left_clear)
      left_present <= 8'd0;
    else if (left_we)
      left_present[left_row] <= 1'b1;

  always_ff @(posedge clk)
    if (left_we) begin
      left_winner_u[left_row] <= left_u;
      left_winner_v[left_row] <= left_v;
    end

  // ---------------------------------------------------------------
  // Seeds of the requested block
  // ---------------------------------------------------------------

  // The block's seeds are picked in one cycle and clamped in the next.
  logic [13:0] coarse_seed;
  logic [13:0] prev_seed;
  logic [13:0] left_seed;

  // One-hot selects, which map to AND-OR cells rather than mux trees
  always_comb begin
    coarse_seed = 14'd0;
    prev_seed = 14'd0;
    left_seed = 14'd0;
    for (int k = 0; k < 16; k++)
      coarse_seed = coarse_seed | ({14{{seed_block[5:4], seed_block[2:1]} == 4'(k)}} & coarse_seeds[14*k +: 14]);
    for (int k = 0; k < 64; k++)
      prev_seed = prev_seed | ({14{seed_block == 6'(k)}} & prev_seeds[14*k +: 14]);
    for (int k = 0; k < 8; k++)
      left_seed = left_seed | ({14{seed_block[5:3] == 3'(k)}} & {left_winner_v[k], left_winner_u[k]});
  end

  logic [5:0]  picked_block;
  logic [13:0] picked_coarse;
  logic [13:0] picked_prev;
  logic [13:0] picked_left;
  logic        picked_left_valid;

  always_ff @(posedge clk) begin
    picked_block <= seed_block;
    picked_coarse <= coarse_seed;
    picked_prev <= seed_prev_on ? prev_seed : 14'd0;
    picked_left <= left_seed;
    picked_left_valid <= left_present[seed_block[5:3]];
  end

  // Corner of a zero seed's patch: 30 + 4 bx and 14 + 4 by
  logic [5:0] base_x;
  logic [5:0] base_y;

  assign base_x = {1'b0, picked_block[2:0], 2'b00} + 6'd30;
  assign base_y = {1'b0, picked_block[5:3], 2'b00} + 6'd14;

  always_ff @(posedge clk) begin
    seed_coarse_valid <= seed_coarse_on;
    seed_coarse_x <= patch_corner(base_x, picked_coarse[6:0], 7'd88);
    seed_coarse_y <= 6'(patch_corner(base_y, picked_coarse[13:7], 7'd56));
    seed_prev_x <= patch_corner(base_x, picked_prev[6:0], 7'd88);
    seed_prev_y <= 6'(patch_corner(base_y, picked_prev[13:7], 7'd56));
    seed_left_valid <= picked_left_valid;
    seed_left_x <= patch_corner(base_x, picked_left[6:0], 7'd88);
    seed_left_y <= 6'(patch_corner(base_y, picked_left[13:7], 7'd56));
  end

endmodule
