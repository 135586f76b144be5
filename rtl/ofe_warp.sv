// ---------------------------------------------------------------
// ofe_warp.sv  warped reference rows and gradient words
// ---------------------------------------------------------------

module ofe_warp (
  input  logic         clk,
  input  logic [3:0]   frac_u,
  input  logic [3:0]   frac_v,
  input  logic [15:0]  alpha2,
  input  logic [55:0]  ref_row,      // one block row, columns a0-1 to a0+5
  input  logic [31:0]  cur_row,      // current pixel row r, given with reference row r+3
  output logic [127:0] gradient      // pixel row r, six cycles after reference row r+3
);

  // Reference rows b0-1 to b0+5 of a block arrive on consecutive cycles. The
  // pipeline runs free, so the last three interpolated rows are always the
  // rows above, at and below the pixel row whose gradients are formed.

  // ---- Input register --------------------------------------------------------

  // Each sample is registered with its difference to the next one.
  logic [5:0][7:0] ref_p;
  logic [5:0][8:0] step_p;
  logic [3:0][7:0] cur_p;
  logic [3:0]      frac_u_p;
  logic [3:0]      frac_v_p;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      ref_p[i] <= ref_row[8*i +: 8];
      step_p[i] <= {1'b0, ref_row[8*i+8 +: 8]} - {1'b0, ref_row[8*i +: 8]};
    end
    cur_p <= cur_row;
    frac_u_p <= frac_u;
    frac_v_p <= frac_v;
  end

  // ---- Horizontal interpolation ----------------------------------------------

  // The blend left (16 - f) + right f is formed as 16 left + (right - left) f.
  // Its result lies within 0 to 4080, so the sum is taken modulo 2^12.
  function automatic logic [11:0] blend_h(input logic [7:0] left, input logic [8:0] step, input logic [3:0] frac);
    logic signed [11:0] product;
    product = signed'(step) * signed'({1'b0, frac});
    return {left, 4'b0000} + product;
  endfunction

  logic [5:0][11:0] row_h;
  logic [5:0][11:0] prev_h;
  logic [3:0][7:0]  cur_h;
  logic [3:0]       frac_v_h;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      row_h[i] <= blend_h(ref_p[i], step_p[i], frac_u_p);
    end
    prev_h <= row_h;
    cur_h <= cur_p;
    frac_v_h <= frac_v_p;
  end

  // ---- Vertical interpolation ------------------------------------------------

  function automatic logic [7:0] blend_v(input logic [11:0] upper, input logic [11:0] lower, input logic [3:0] frac);
    logic [16:0] total;
    total = 17'(upper) * (17'd16 - 17'(frac)) + 17'(lower) * 17'(frac) + 17'd128;
    return 8'(total >> 8);
  endfunction

  logic [5:0][7:0] below_v;
  logic [5:0][7:0] centre_v;
  logic [5:0][7:0] above_v;
  logic [3:0][7:0] cur_v;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      below_v[i] <= blend_v(prev_h[i], row_h[i], frac_v_h);
    end
    centre_v <= below_v;
    above_v <= centre_v;
    cur_v <= cur_h;
  end

  // ---- Gradients ---------------------------------------------------------------

  function automatic logic [7:0] magnitude(input logic [7:0] value);
    return value[7] ? 8'(-value) : value;
  endfunction

  // Sample index i of a row is column i - 1 of the block.
  function automatic logic [7:0] half_difference(input logic [7:0] plus, input logic [7:0] minus);
    logic signed [8:0] difference;
    difference = signed'({1'b0, plus}) - signed'({1'b0, minus});
    return 8'(difference >>> 1);
  endfunction

  logic [3:0][7:0] grad_x_g;
  logic [3:0][7:0] grad_y_g;
  logic [3:0][8:0] grad_t_g;
  logic [3:0][7:0] mag_x_g;
  logic [3:0][7:0] mag_y_g;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      grad_x_g[i] <= half_difference(centre_v[i+2], centre_v[i]);
      grad_y_g[i] <= half_difference(below_v[i+1], above_v[i+1]);
      mag_x_g[i] <= magnitude(half_difference(centre_v[i+2], centre_v[i]));
      mag_y_g[i] <= magnitude(half_difference(below_v[i+1], above_v[i+1]));
      grad_t_g[i] <= {1'b0, centre_v[i+1]} - {1'b0, cur_v[i]};
    end
  end

  // ---- Denominator -------------------------------------------------------------

  // alpha^2 + x^2 + y^2 with each square taken from its diagonal and
  // doubled cross products of the magnitude bits
  function automatic logic [16:0] denominator(input logic [15:0] base, input logic [7:0] x, input logic [7:0] y);
    logic [16:0] total;
    total = 17'(base);
    for (int i = 0; i < 8; i++) begin
      total = total + (17'(x[i]) << (2 * i)) + (17'(y[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        total = total + (17'(x[i] & x[j]) << (i + j + 1)) + (17'(y[i] & y[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  logic [3:0][16:0] denom_d;
  logic [3:0][7:0]  grad_x_d;
  logic [3:0][7:0]  grad_y_d;
  logic [3:0][8:0]  grad_t_d;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      denom_d[i] <= denominator(alpha2, mag_x_g[i], mag_y_g[i]);
    end
    grad_x_d <= grad_x_g;
    grad_y_d <= grad_y_g;
    grad_t_d <= grad_t_g;
  end

  // ---- Weight code -------------------------------------------------------------

  // k is the position of the leading one of the denominator and g is three
  // less the two bits below it, read as zeros below bit 0.
  function automatic logic [6:0] weight_code(input logic [16:0] denom);
    logic [4:0]  lead;
    logic [18:0] padded;
    logic [1:0]  below;
    lead = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (denom[i]) begin
        lead = 5'(i);
      end
    end
    padded = {denom, 2'b00};
    below = padded[lead +: 2];
    return {lead, 2'd3 - below};
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      gradient[32*i +: 32] <= {weight_code(denom_d[i]), grad_t_d[i], grad_y_d[i], grad_x_d[i]};
    end
  end

endmodule
