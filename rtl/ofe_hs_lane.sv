// ---------------------------------------------------------------
// ofe_hs_lane.sv  Horn-Schunck update of one pixel
// ---------------------------------------------------------------

module ofe_hs_lane (
  input  logic        clk,
  input  logic [15:0] u_left,
  input  logic [15:0] u_right,
  input  logic [15:0] u_up,
  input  logic [15:0] u_down,
  input  logic [15:0] v_left,
  input  logic [15:0] v_right,
  input  logic [15:0] v_up,
  input  logic [15:0] v_down,
  input  logic [31:0] block_vector,   // one cycle after the neighbours
  input  logic [31:0] gradient,
  output logic [31:0] flow            // nine cycles after the neighbours
);

  // ---- Input registers -----------------------------------------------------

  // Every input is registered before it reaches an adder, because synthesis
  // maps the lane on its own and sizes its adders as if the ports arrived at
  // the clock edge.
  logic [15:0] u_left_in;
  logic [15:0] u_right_in;
  logic [15:0] u_up_in;
  logic [15:0] u_down_in;
  logic [15:0] v_left_in;
  logic [15:0] v_right_in;
  logic [15:0] v_up_in;
  logic [15:0] v_down_in;
  logic [31:0] gradient_in;

  always_ff @(posedge clk) begin
    u_left_in <= u_left;
    u_right_in <= u_right;
    u_up_in <= u_up;
    u_down_in <= u_down;
    v_left_in <= v_left;
    v_right_in <= v_right;
    v_up_in <= v_up;
    v_down_in <= v_down;
    gradient_in <= gradient;
  end

  // ---- Neighbour sums and gradient decode ---------------------------------

  // Radix-4 Booth digit of bits {y[2i+1], y[2i], y[2i-1]} as negate, two, one
  function automatic logic [2:0] booth(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  logic        [8:0]  digits_x;
  logic        [8:0]  digits_y;

  assign digits_x = {gradient_in[7:0], 1'b0};
  assign digits_y = {gradient_in[15:8], 1'b0};

  logic signed [16:0] pair_u_a;
  logic signed [16:0] cross_u_a;
  logic signed [16:0] pair_v_a;
  logic signed [16:0] cross_v_a;
  logic signed [7:0]  grad_x_a;
  logic signed [7:0]  grad_y_a;
  logic [3:0][2:0]    booth_x_a;
  logic [3:0][2:0]    booth_y_a;
  logic signed [8:0]  grad_t_a;
  logic        [1:0]  weight_man_a;
  logic        [4:0]  weight_exp_a;
  logic        [31:0] block_vector_a;

  always_ff @(posedge clk) begin
    pair_u_a <= 17'(signed'(u_left_in)) + 17'(signed'(u_right_in));
    cross_u_a <= 17'(signed'(u_up_in)) + 17'(signed'(u_down_in));
    pair_v_a <= 17'(signed'(v_left_in)) + 17'(signed'(v_right_in));
    cross_v_a <= 17'(signed'(v_up_in)) + 17'(signed'(v_down_in));
    for (int i = 0; i < 4; i++) begin
      booth_x_a[i] <= booth(digits_x[2*i +: 3]);
      booth_y_a[i] <= booth(digits_y[2*i +: 3]);
    end
    grad_x_a <= gradient_in[7:0];
    grad_y_a <= gradient_in[15:8];
    grad_t_a <= gradient_in[24:16];
    weight_man_a <= gradient_in[26:25];
    weight_exp_a <= gradient_in[31:27];
    block_vector_a <= block_vector;
  end

  // ---- Mean and increment over the block vector ----------------------------

  function automatic logic signed [11:0] sat12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'sd2047;
    end
    if (value < -17'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // mean - u0 is taken as (sum - 4 u0) / 4, which floors the same way and
  // runs beside the mean instead of after it.
  logic signed [17:0] sum_u;
  logic signed [17:0] sum_v;
  logic signed [18:0] excess_u;
  logic signed [18:0] excess_v;

  assign sum_u = 18'(pair_u_a) + 18'(cross_u_a) + 18'sd2;
  assign sum_v = 18'(pair_v_a) + 18'(cross_v_a) + 18'sd2;
  assign excess_u = 19'(pair_u_a) + 19'(cross_u_a) + 19'sd2 - (19'(signed'(block_vector_a[15:0])) <<< 2);
  assign excess_v = 19'(pair_v_a) + 19'(cross_v_a) + 19'sd2 - (19'(signed'(block_vector_a[31:16])) <<< 2);

  logic signed [11:0] delta_u_b;
  logic signed [11:0] delta_v_b;
  logic [3:0][2:0]    booth_x_b;
  logic [3:0][2:0]    booth_y_b;
  logic signed [8:0]  grad_t_b;
  logic signed [10:0] scaled_x_b;
  logic signed [10:0] scaled_y_b;
  logic        [4:0]  weight_exp_b;
  logic signed [15:0] mean_u_b;
  logic signed [15:0] mean_v_b;

  always_ff @(posedge clk) begin
    delta_u_b <= sat12(17'(excess_u >>> 2));
    delta_v_b <= sat12(17'(excess_v >>> 2));
    booth_x_b <= booth_x_a;
    booth_y_b <= booth_y_a;
    grad_t_b <= grad_t_a;
    scaled_x_b <= grad_x_a * signed'({2'b01, weight_man_a});
    scaled_y_b <= grad_y_a * signed'({2'b01, weight_man_a});
    weight_exp_b <= weight_exp_a;
    mean_u_b <= 16'(sum_u >>> 2);
    mean_v_b <= 16'(sum_v >>> 2);
  end

  // ---- Data term -------------------------------------------------------------

  // Carry-save reduction of ten rows
  function automatic logic [43:0] reduce10(input logic [21:0] r0, input logic [21:0] r1, input logic [21:0] r2, input logic [21:0] r3, input logic [21:0] r4, input logic [21:0] r5, input logic [21:0] r6, input logic [21:0] r7, input logic [21:0] r8, input logic [21:0] r9);
    logic [21:0] s1;
    logic [21:0] c1;
    logic [21:0] s2;
    logic [21:0] c2;
    logic [21:0] s3;
    logic [21:0] c3;
    logic [21:0] s4;
    logic [21:0] c4;
    logic [21:0] s5;
    logic [21:0] c5;
    logic [21:0] s6;
    logic [21:0] c6;
    logic [21:0] s7;
    logic [21:0] c7;
    logic [21:0] s8;
    logic [21:0] c8;
    s1 = r0 ^ r1 ^ r2;
    c1 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    s2 = r3 ^ r4 ^ r5;
    c2 = ((r3 & r4) | (r3 & r5) | (r4 & r5)) << 1;
    s3 = r6 ^ r7 ^ r8;
    c3 = ((r6 & r7) | (r6 & r8) | (r7 & r8)) << 1;
    s4 = s1 ^ c1 ^ s2;
    c4 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
    s5 = c2 ^ s3 ^ c3;
    c5 = ((c2 & s3) | (c2 & c3) | (s3 & c3)) << 1;
    s6 = s4 ^ c4 ^ s5;
    c6 = ((s4 & c4) | (s4 & s5) | (c4 & s5)) << 1;
    s7 = c5 ^ r9 ^ s6;
    c7 = ((c5 & r9) | (c5 & s6) | (r9 & s6)) << 1;
    s8 = c6 ^ s7 ^ c7;
    c8 = ((c6 & s7) | (c6 & c7) | (s7 & c7)) << 1;
    return {c8, s8};
  endfunction

  logic [21:0] delta_u_ext;
  logic [21:0] delta_v_ext;
  logic [9:0][21:0] term_rows;
  logic [21:0] term_sum;
  logic [21:0] term_carry;

  assign delta_u_ext = 22'(delta_u_b);
  assign delta_v_ext = 22'(delta_v_b);

  function automatic logic [21:0] booth_row22(input logic [2:0] digit, input logic [21:0] value);
    logic [21:0] row;
    row = ({22{digit[0]}} & value) | ({22{digit[1]}} & (value << 1));
    return row ^ {22{digit[2]}};
  endfunction

  // The negation ones of both products share bit 2i and are added as a
  // two-bit sum at bits 2i and 2i+1.
  function automatic logic [21:0] negation_pairs(input logic [11:0] digits_u, input logic [11:0] digits_v);
    logic [21:0] row;
    row = '0;
    for (int i = 0; i < 4; i++) begin
      row[2*i] = digits_u[3*i+2] ^ digits_v[3*i+2];
      row[2*i+1] = digits_u[3*i+2] & digits_v[3*i+2];
    end
    return row;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term_rows[i] = booth_row22(booth_x_b[i], delta_u_ext) << (2 * i);
      term_rows[4+i] = booth_row22(booth_y_b[i], delta_v_ext) << (2 * i);
    end
    term_rows[8] = 22'(grad_t_b) << 4;
    term_rows[9] = negation_pairs(booth_x_b, booth_y_b);
  end

  assign {term_carry, term_sum} = reduce10(term_rows[0], term_rows[1], term_rows[2], term_rows[3], term_rows[4], term_rows[5], term_rows[6], term_rows[7], term_rows[8], term_rows[9]);

  logic [21:0]        term_sum_c;
  logic [21:0]        term_carry_c;
  logic signed [10:0] scaled_x_c;
  logic signed [10:0] scaled_y_c;
  logic        [4:0]  weight_exp_c;
  logic signed [15:0] mean_u_c;
  logic signed [15:0] mean_v_c;

  always_ff @(posedge clk) begin
    term_sum_c <= term_sum;
    term_carry_c <= term_carry;
    scaled_x_c <= scaled_x_b;
    scaled_y_c <= scaled_y_b;
    weight_exp_c <= weight_exp_b;
    mean_u_c <= mean_u_b;
    mean_v_c <= mean_v_b;
  end

  // ---- Weighted gradients ------------------------------------------------------

  logic [12:0] digits_scaled_x;
  logic [12:0] digits_scaled_y;

  assign digits_scaled_x = {scaled_x_c[10], scaled_x_c, 1'b0};
  assign digits_scaled_y = {scaled_y_c[10], scaled_y_c, 1'b0};

  logic [21:0]        term_d;
  logic [5:0][2:0]    booth_scaled_x_d;
  logic [5:0][2:0]    booth_scaled_y_d;
  logic        [4:0]  weight_exp_d;
  logic signed [15:0] mean_u_d;
  logic signed [15:0] mean_v_d;

  always_ff @(posedge clk) begin
    term_d <= term_sum_c + term_carry_c;
    for (int i = 0; i < 6; i++) begin
      booth_scaled_x_d[i] <= booth(digits_scaled_x[2*i +: 3]);
      booth_scaled_y_d[i] <= booth(digits_scaled_y[2*i +: 3]);
    end
    weight_exp_d <= weight_exp_c;
    mean_u_d <= mean_u_c;
    mean_v_d <= mean_v_c;
  end

  // ---- Correction products -------------------------------------------------

  // Carry-save reduction of seven rows
  function automatic logic [65:0] reduce7(input logic [32:0] r0, input logic [32:0] r1, input logic [32:0] r2, input logic [32:0] r3, input logic [32:0] r4, input logic [32:0] r5, input logic [32:0] r6);
    logic [32:0] s1;
    logic [32:0] c1;
    logic [32:0] s2;
    logic [32:0] c2;
    logic [32:0] s3;
    logic [32:0] c3;
    logic [32:0] s4;
    logic [32:0] c4;
    logic [32:0] s5;
    logic [32:0] c5;
    s1 = r0 ^ r1 ^ r2;
    c1 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    s2 = r3 ^ r4 ^ r5;
    c2 = ((r3 & r4) | (r3 & r5) | (r4 & r5)) << 1;
    s3 = s1 ^ c1 ^ s2;
    c3 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
    s4 = c2 ^ r6 ^ s3;
    c4 = ((c2 & r6) | (c2 & s3) | (r6 & s3)) << 1;
    s5 = c3 ^ s4 ^ c4;
    c5 = ((c3 & s4) | (c3 & c4) | (s4 & c4)) << 1;
    return {c5, s5};
  endfunction

  // Six Booth rows of the weighted gradient times the data term, and one row
  // of negation ones, are reduced here. The carry-propagate add follows.
  logic [32:0] term_ext;
  logic [6:0][32:0] rows_u;
  logic [6:0][32:0] rows_v;
  logic [32:0] corr_u_sum;
  logic [32:0] corr_u_carry;
  logic [32:0] corr_v_sum;
  logic [32:0] corr_v_carry;

  assign term_ext = 33'(signed'(term_d));

  function automatic logic [32:0] booth_row33(input logic [2:0] digit, input logic [32:0] value);
    logic [32:0] row;
    row = ({33{digit[0]}} & value) | ({33{digit[1]}} & (value << 1));
    return row ^ {33{digit[2]}};
  endfunction

  function automatic logic [32:0] negation_ones(input logic [17:0] digits);
    logic [32:0] row;
    row = '0;
    for (int i = 0; i < 6; i++) begin
      row[2*i] = digits[3*i+2];
    end
    return row;
  endfunction

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rows_u[i] = booth_row33(booth_scaled_x_d[i], term_ext) << (2 * i);
      rows_v[i] = booth_row33(booth_scaled_y_d[i], term_ext) << (2 * i);
    end
    rows_u[6] = negation_ones(booth_scaled_x_d);
    rows_v[6] = negation_ones(booth_scaled_y_d);
  end

  assign {corr_u_carry, corr_u_sum} = reduce7(rows_u[0], rows_u[1], rows_u[2], rows_u[3], rows_u[4], rows_u[5], rows_u[6]);
  assign {corr_v_carry, corr_v_sum} = reduce7(rows_v[0], rows_v[1], rows_v[2], rows_v[3], rows_v[4], rows_v[5], rows_v[6]);

  logic [32:0]        corr_u_sum_e;
  logic [32:0]        corr_u_carry_e;
  logic [32:0]        corr_v_sum_e;
  logic [32:0]        corr_v_carry_e;
  logic        [4:0]  weight_exp_e;
  logic signed [15:0] mean_u_e;
  logic signed [15:0] mean_v_e;

  always_ff @(posedge clk) begin
    corr_u_sum_e <= corr_u_sum;
    corr_u_carry_e <= corr_u_carry;
    corr_v_sum_e <= corr_v_sum;
    corr_v_carry_e <= corr_v_carry;
    weight_exp_e <= weight_exp_d;
    mean_u_e <= mean_u_d;
    mean_v_e <= mean_v_d;
  end

  logic signed [32:0] corr_u_f;
  logic signed [32:0] corr_v_f;
  logic        [4:0]  weight_exp_f;
  logic signed [15:0] mean_u_f;
  logic signed [15:0] mean_v_f;

  always_ff @(posedge clk) begin
    corr_u_f <= signed'(corr_u_sum_e + corr_u_carry_e);
    corr_v_f <= signed'(corr_v_sum_e + corr_v_carry_e);
    weight_exp_f <= weight_exp_e;
    mean_u_f <= mean_u_e;
    mean_v_f <= mean_v_e;
  end

  // ---- Weight shift ----------------------------------------------------------

  // The step is clamped to 18 bits, which leaves the final 16-bit saturation
  // unchanged because the mean lies within 16 bits. The clamp is decided on
  // the unshifted product to keep it beside the shifter.
  function automatic logic [5:0] top_change(input logic [32:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i+1] != value[i]) begin
        position = 6'(i + 1);
      end
    end
    return position;
  endfunction

  logic [29:0] coarse_u;
  logic [29:0] coarse_v;
  logic [17:0] shifted_u;
  logic [17:0] shifted_v;
  logic        over_u;
  logic        over_v;

  assign coarse_u = 30'(corr_u_f >>> 3);
  assign coarse_v = 30'(corr_v_f >>> 3);
  assign shifted_u = 18'(signed'(coarse_u) >>> weight_exp_f);
  assign shifted_v = 18'(signed'(coarse_v) >>> weight_exp_f);
  assign over_u = top_change(corr_u_f) > 6'(weight_exp_f) + 6'd20;
  assign over_v = top_change(corr_v_f) > 6'(weight_exp_f) + 6'd20;

  logic signed [17:0] step_u_g;
  logic signed [17:0] step_v_g;
  logic signed [15:0] mean_u_g;
  logic signed [15:0] mean_v_g;

  always_ff @(posedge clk) begin
    step_u_g <= over_u ? {corr_u_f[32], {17{~corr_u_f[32]}}} : shifted_u;
    step_v_g <= over_v ? {corr_v_f[32], {17{~corr_v_f[32]}}} : shifted_v;
    mean_u_g <= mean_u_f;
    mean_v_g <= mean_v_f;
  end

  // ---- Update ----------------------------------------------------------------

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end
    if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [18:0] next_u;
  logic signed [18:0] next_v;

  assign next_u = 19'(mean_u_g) - 19'(step_u_g);
  assign next_v = 19'(mean_v_g) - 19'(step_v_g);

  always_ff @(posedge clk) begin
    flow <= {sat16(next_v), sat16(next_u)};
  end

endmodule
