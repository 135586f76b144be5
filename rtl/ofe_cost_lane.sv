// ---------------------------------------------------------------
// ofe_cost_lane.sv  Hamming sum of one candidate column
// ---------------------------------------------------------------

module ofe_cost_lane (
  input  logic         clk,
  input  logic [511:0] window,
  input  logic [511:0] current,
  output logic [9:0]   sum
);

  // Row y of the lane sees patch row p in the cycle where the candidate
  // row p - y passes it, so the four row sums form a chain in which each
  // stage adds its row to the sum that the row above handed on one cycle
  // earlier.

  function automatic logic [4:0] count16(input logic [15:0] bits);
    count16 = 5'd0;
    for (int i = 0; i < 16; i++)
      count16 = count16 + 5'(bits[i]);
  endfunction

  // ---------------------------------------------------------------
  // Stage 1: XOR and 16-bit counts
  // ---------------------------------------------------------------

  logic [4:0] group_count [4][8];

  always_ff @(posedge clk)
    for (int y = 0; y < 4; y++)
      for (int g = 0; g < 8; g++)
        group_count[y][g] <= count16(window[128*y + 16*g +: 16] ^ current[128*y + 16*g +: 16]);

  // ---------------------------------------------------------------
  // Stage 2: row totals down the chain
  // ---------------------------------------------------------------

  logic [7:0] row_count [4];
  logic [9:0] chain [4];

  always_comb
    for (int y = 0; y < 4; y++) begin
      row_count[y] = 8'd0;
      for (int g = 0; g < 8; g++)
        row_count[y] = row_count[y] + 8'(group_count[y][g]);
    end

  always_ff @(posedge clk) begin
    chain[0] <= 10'(row_count[0]);
    for (int y = 1; y < 4; y++)
      chain[y] <= chain[y-1] + 10'(row_count[y]);
  end

  assign sum = chain[3];

endmodule
