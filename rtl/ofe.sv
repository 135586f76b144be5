// ---------------------------------------------------------------
// ofe.sv  optical-flow engine top level
// ---------------------------------------------------------------

module ofe #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------

  logic core_rst_sync;
  logic port_rst_sync;
  logic port_core_rst_sync;
  logic core_rst;
  logic port_rst;
  logic port_core_rst;

  ofe_sync u_core_rst_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_rst_sync)
  );

  ofe_sync u_port_rst_sync (
    .clk (reg_clk),
    .d   (~reg_rst_n),
    .q   (port_rst_sync)
  );

  ofe_sync u_port_core_rst_sync (
    .clk (clk),
    .d   (~reg_rst_n),
    .q   (port_core_rst_sync)
  );

  // Reset bypass in test mode
  assign core_rst = test_mode ? ~rst_n : core_rst_sync;
  assign port_rst = test_mode ? ~reg_rst_n : port_rst_sync;
  assign port_core_rst = test_mode ? ~reg_rst_n : port_core_rst_sync;

  // ---------------------------------------------------------------
  // Input port and beat routing
  // ---------------------------------------------------------------

  localparam logic [2:0] KIND_HEADER    = 3'd0;
  localparam logic [2:0] KIND_CURRENT   = 3'd1;
  localparam logic [2:0] KIND_REFERENCE = 3'd2;
  localparam logic [2:0] KIND_PREVIOUS  = 3'd4;

  logic         beat_valid;
  logic         beat_ready;
  logic [2:0]   beat_kind;
  logic [9:0]   beat_index;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_take;
  logic         beat_is_pixel;
  logic         err_type;
  logic         err_last;
  logic         resync;

  logic         hdr_ready;
  logic         load_ready;
  logic         hdr_take;
  logic         hdr_push;
  logic [20:0]  hdr_bits;
  logic [3:0]   hdr_lambda;
  logic [15:0]  hdr_alpha2;
  logic [3:0]   lambda;
  logic [15:0]  alpha2;
  logic         pix_valid;
  logic         pix_ready;
  logic         vec_valid;

  ofe_axis_in u_axis_in (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .lambda        (lambda),
    .alpha2        (alpha2),
    .hdr_push      (hdr_push),
    .hdr_bits      (hdr_bits),
    .hdr_lambda    (hdr_lambda),
    .hdr_alpha2    (hdr_alpha2),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .err_type      (err_type),
    .err_last      (err_last),
    .resync        (resync)
  );

  assign beat_is_pixel = (beat_kind == KIND_CURRENT) | (beat_kind == KIND_REFERENCE);

  always_comb begin
    if (beat_kind == KIND_HEADER)
      beat_ready = hdr_ready;
    else if (beat_is_pixel)
      beat_ready = load_ready & pix_ready;
    else
      beat_ready = load_ready;
  end

  assign beat_take = beat_valid & beat_ready;
  assign hdr_take = beat_take & (beat_kind == KIND_HEADER);
  assign pix_valid = beat_valid & load_ready & beat_is_pixel;
  assign vec_valid = beat_take & ~beat_is_pixel & (beat_kind != KIND_HEADER);

  // ---------------------------------------------------------------
  // Tile control and registers
  // ---------------------------------------------------------------

  logic          tile_start;
  logic          row_start;
  logic [1:0]    slot3;
  logic [1:0]    slot4;
  logic          cur_half;
  logic          coarse_present;
  logic          prev_present;
  logic          census_done;
  logic          search_start;
  logic          search_done;
  logic          vec_we;
  logic [5:0]    vec_block;
  logic [31:0]   vec_value;
  logic          back_start;
  logic [1:0]    back_slot4;
  logic          back_cur_half;
  logic [15:0]   back_alpha2;
  logic [2047:0] back_vectors;
  logic          pass1_done;
  logic          back_done;
  logic          out_start;
  logic          out_busy;
  logic          tile_out_done;
  logic          front_busy;
  logic          back_busy;
  logic [3:0]    tile_lambda;

  ofe_ctrl u_ctrl (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .hdr_take        (hdr_take),
    .hdr_held        (hdr_push | (beat_valid & (beat_kind == KIND_HEADER))),
    .hdr_data        (beat_data),
    .hdr_ready       (hdr_ready),
    .lambda          (hdr_lambda),
    .alpha2          (hdr_alpha2),
    .tile_lambda     (tile_lambda),
    .load_ready      (load_ready),
    .tile_beats_done (beat_take & beat_last),
    .tile_start      (tile_start),
    .row_start       (row_start),
    .slot3           (slot3),
    .slot4           (slot4),
    .cur_half        (cur_half),
    .coarse_present  (coarse_present),
    .prev_present    (prev_present),
    .census_done     (census_done),
    .search_start    (search_start),
    .search_done     (search_done),
    .vec_we          (vec_we),
    .vec_block       (vec_block),
    .vec_value       (vec_value),
    .back_start      (back_start),
    .back_slot4      (back_slot4),
    .back_cur_half   (back_cur_half),
    .back_alpha2     (back_alpha2),
    .back_vectors    (back_vectors),
    .pass1_done      (pass1_done),
    .back_done       (back_done),
    .out_start       (out_start),
    .front_busy      (front_busy),
    .back_busy       (back_busy)
  );

  logic        acc_valid;
  logic        acc_we;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  ofe_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk        (clk),
    .rst        (core_rst),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .err_type   (err_type),
    .err_last   (err_last),
    .tile_done  (tile_out_done),
    .hdr_push   (hdr_push),
    .hdr_bits   (hdr_bits),
    .front_busy (front_busy),
    .back_busy  (back_busy),
    .out_busy   (out_busy),
    .resync     (resync),
    .lambda     (lambda),
    .alpha2     (alpha2)
  );

  ofe_reg_port u_reg_port (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .core_rst      (core_rst),
    .port_core_rst (port_core_rst),
    .port_rst      (port_rst),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata)
  );

  // ---------------------------------------------------------------
  // Memory request ports
  // ---------------------------------------------------------------

  logic [5:0]   census_rc_ce;
  logic [5:0]   census_rc_we;
  logic [47:0]  census_rc_addr;
  logic [767:0] census_rc_wdata;
  logic [5:0]   search_rc_ce;
  logic [47:0]  search_rc_addr;
  logic [767:0] rc_rdata;

  logic         census_cc_ce;
  logic         census_cc_we;
  logic [7:0]   census_cc_addr;
  logic [127:0] census_cc_wdata;
  logic         search_cc_ce;
  logic [7:0]   search_cc_addr;
  logic [127:0] cc_rdata;

  logic [1:0]   census_rp_ce;
  logic [1:0]   census_rp_we;
  logic [15:0]  census_rp_addr;
  logic [255:0] census_rp_wdata;
  logic [1:0]   refine_rp_ce;
  logic [15:0]  refine_rp_addr;
  logic [1:0]   rp_gnt;
  logic [255:0] rp_rdata;

  logic         census_cp_ce;
  logic         census_cp_we;
  logic [7:0]   census_cp_addr;
  logic [63:0]  census_cp_wdata;
  logic         refine_cp_ce;
  logic [7:0]   refine_cp_addr;
  logic         cp_gnt;
  logic [63:0]  cp_rdata;

  logic         fa_ce;
  logic         fa_we;
  logic [7:0]   fa_addr;
  logic [127:0] fa_wdata;
  logic [127:0] fa_rdata;

  logic         refine_fb_ce;
  logic         refine_fb_we;
  logic [7:0]   refine_fb_addr;
  logic [127:0] fb_wdata;
  logic         ob_ce;
  logic [7:0]   ob_addr;
  logic [127:0] fb_rdata;

  logic         gr_ce;
  logic         gr_we;
  logic [7:0]   gr_addr;
  logic [127:0] gr_wdata;
  logic [127:0] gr_rdata;

  // ---------------------------------------------------------------
  // Front units
  // ---------------------------------------------------------------

  ofe_census u_census (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .tile_start  (tile_start),
    .row_start   (row_start),
    .slot3       (slot3),
    .slot4       (slot4),
    .cur_half    (cur_half),
    .pix_valid   (pix_valid),
    .pix_ref     (beat_kind == KIND_REFERENCE),
    .pix_index   (beat_index),
    .pix_data    (beat_data),
    .pix_ready   (pix_ready),
    .census_done (census_done),
    .rc_ce       (census_rc_ce),
    .rc_we       (census_rc_we),
    .rc_addr     (census_rc_addr),
    .rc_wdata    (census_rc_wdata),
    .cc_ce       (census_cc_ce),
    .cc_we       (census_cc_we),
    .cc_addr     (census_cc_addr),
    .cc_wdata    (census_cc_wdata),
    .rp_ce       (census_rp_ce),
    .rp_we       (census_rp_we),
    .rp_addr     (census_rp_addr),
    .rp_wdata    (census_rp_wdata),
    .cp_ce       (census_cp_ce),
    .cp_we       (census_cp_we),
    .cp_addr     (census_cp_addr),
    .cp_wdata    (census_cp_wdata)
  );

  logic [5:0] seed_block;
  logic       seed_coarse_on;
  logic       seed_prev_on;
  logic       seed_coarse_valid;
  logic [6:0] seed_coarse_x;
  logic [5:0] seed_coarse_y;
  logic [6:0] seed_prev_x;
  logic [5:0] seed_prev_y;
  logic       seed_left_valid;
  logic [6:0] seed_left_x;
  logic [5:0] seed_left_y;
  logic       left_clear;
  logic       left_we;
  logic [2:0] left_row;
  logic [6:0] left_u;
  logic [6:0] left_v;

  ofe_seed u_seed (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .vec_valid         (vec_valid),
    .vec_prev          (beat_kind == KIND_PREVIOUS),
    .vec_index         (beat_index[3:0]),
    .vec_data          (beat_data),
    .seed_block        (seed_block),
    .seed_coarse_on    (seed_coarse_on),
    .seed_prev_on      (seed_prev_on),
    .seed_coarse_valid (seed_coarse_valid),
    .seed_coarse_x     (seed_coarse_x),
    .seed_coarse_y     (seed_coarse_y),
    .seed_prev_x       (seed_prev_x),
    .seed_prev_y       (seed_prev_y),
    .seed_left_valid   (seed_left_valid),
    .seed_left_x       (seed_left_x),
    .seed_left_y       (seed_left_y),
    .left_clear        (left_clear),
    .left_we           (left_we),
    .left_row          (left_row),
    .left_u            (left_u),
    .left_v            (left_v)
  );

  ofe_cost_array #(
    .LANES (LANES)
  ) u_cost_array (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .lambda            (tile_lambda),
    .row_start         (row_start),
    .coarse_present    (coarse_present),
    .prev_present      (prev_present),
    .slot3             (slot3),
    .search_done       (search_done),
    .rc_ce             (search_rc_ce),
    .rc_addr           (search_rc_addr),
    .rc_rdata          (rc_rdata),
    .cc_ce             (search_cc_ce),
    .cc_addr           (search_cc_addr),
    .cc_rdata          (cc_rdata),
    .vec_we            (vec_we),
    .vec_block         (vec_block),
    .vec_value         (vec_value),
    .seed_block        (seed_block),
    .seed_coarse_on    (seed_coarse_on),
    .seed_prev_on      (seed_prev_on),
    .seed_coarse_valid (seed_coarse_valid),
    .seed_coarse_x     (seed_coarse_x),
    .seed_coarse_y     (seed_coarse_y),
    .seed_prev_x       (seed_prev_x),
    .seed_prev_y       (seed_prev_y),
    .seed_left_valid   (seed_left_valid),
    .seed_left_x       (seed_left_x),
    .seed_left_y       (seed_left_y),
    .left_clear        (left_clear),
    .left_we           (left_we),
    .left_row          (left_row),
    .left_u            (left_u),
    .left_v            (left_v)
  );

  // ---------------------------------------------------------------
  // Back units
  // ---------------------------------------------------------------

  ofe_refine u_refine (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .back_start    (back_start),
    .back_slot4    (back_slot4),
    .back_cur_half (back_cur_half),
    .alpha2        (back_alpha2),
    .back_vectors  (back_vectors),
    .pass1_done    (pass1_done),
    .back_done     (back_done),
    .out_busy      (out_busy),
    .rp_ce         (refine_rp_ce),
    .rp_addr       (refine_rp_addr),
    .rp_gnt        (rp_gnt),
    .rp_rdata      (rp_rdata),
    .cp_ce         (refine_cp_ce),
    .cp_addr       (refine_cp_addr),
    .cp_gnt        (cp_gnt),
    .cp_rdata      (cp_rdata),
    .fa_ce         (fa_ce),
    .fa_we         (fa_we),
    .fa_addr       (fa_addr),
    .fa_wdata      (fa_wdata),
    .fa_rdata      (fa_rdata),
    .fb_ce         (refine_fb_ce),
    .fb_we         (refine_fb_we),
    .fb_addr       (refine_fb_addr),
    .fb_wdata      (fb_wdata),
    .fb_rdata      (fb_rdata),
    .gr_ce         (gr_ce),
    .gr_we         (gr_we),
    .gr_addr       (gr_addr),
    .gr_wdata      (gr_wdata),
    .gr_rdata      (gr_rdata)
  );

  ofe_out_pack u_out_pack (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .out_start     (out_start),
    .out_busy      (out_busy),
    .ob_ce         (ob_ce),
    .ob_addr       (ob_addr),
    .ob_rdata      (fb_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tile_out_done (tile_out_done)
  );

  // ---------------------------------------------------------------
  // Reference census, six banks
  // ---------------------------------------------------------------

  logic [5:0]  rc_ce;
  logic [47:0] rc_addr;

  // The census and the search never use these banks in the same cycle.
  assign rc_ce = census_rc_ce | search_rc_ce;

  always_comb
    for (int b = 0; b < 6; b++)
      rc_addr[8*b +: 8] = census_rc_ce[b] ? census_rc_addr[8*b +: 8] : search_rc_addr[8*b +: 8];

  ofe_sram_256x128 u_ref_census_0 (
    .clk   (clk),
    .ce    (rc_ce[0]),
    .we    (census_rc_we[0]),
    .addr  (rc_addr[7:0]),
    .wdata (census_rc_wdata[127:0]),
    .rdata (rc_rdata[127:0])
  );

  ofe_sram_256x128 u_ref_census_1 (
    .clk   (clk),
    .ce    (rc_ce[1]),
    .we    (census_rc_we[1]),
    .addr  (rc_addr[15:8]),
    .wdata (census_rc_wdata[255:128]),
    .rdata (rc_rdata[255:128])
  );

  ofe_sram_256x128 u_ref_census_2 (
    .clk   (clk),
    .ce    (rc_ce[2]),
    .we    (census_rc_we[2]),
    .addr  (rc_addr[23:16]),
    .wdata (census_rc_wdata[383:256]),
    .rdata (rc_rdata[383:256])
  );

  ofe_sram_256x128 u_ref_census_3 (
    .clk   (clk),
    .ce    (rc_ce[3]),
    .we    (census_rc_we[3]),
    .addr  (rc_addr[31:24]),
    .wdata (census_rc_wdata[511:384]),
    .rdata (rc_rdata[511:384])
  );

  ofe_sram_256x128 u_ref_census_4 (
    .clk   (clk),
    .ce    (rc_ce[4]),
    .we    (census_rc_we[4]),
    .addr  (rc_addr[39:32]),
    .wdata (census_rc_wdata[639:512]),
    .rdata (rc_rdata[639:512])
  );

  ofe_sram_256x128 u_ref_census_5 (
    .clk   (clk),
    .ce    (rc_ce[5]),
    .we    (census_rc_we[5]),
    .addr  (rc_addr[47:40]),
    .wdata (census_rc_wdata[767:640]),
    .rdata (rc_rdata[767:640])
  );

  // ---------------------------------------------------------------
  // Current census
  // ---------------------------------------------------------------

  ofe_sram_256x128 u_cur_census (
    .clk   (clk),
    .ce    (census_cc_ce | search_cc_ce),
    .we    (census_cc_we),
    .addr  (census_cc_ce ? census_cc_addr : search_cc_addr),
    .wdata (census_cc_wdata),
    .rdata (cc_rdata)
  );

  // ---------------------------------------------------------------
  // Reference and current pixels
  // ---------------------------------------------------------------

  // A census write wins, and pass 1 repeats a read that was not granted.
  assign rp_gnt = ~census_rp_ce;
  assign cp_gnt = ~census_cp_ce;

  // A pass 1 read refused for a census write is requested again, at the
  // same address, until it is granted.
  a_rp0_retry: assert property (@(posedge clk) disable iff (core_rst)
    refine_rp_ce[0] & ~rp_gnt[0] |=> refine_rp_ce[0] & (refine_rp_addr[7:0] == $past(refine_rp_addr[7:0])));
  a_rp1_retry: assert property (@(posedge clk) disable iff (core_rst)
    refine_rp_ce[1] & ~rp_gnt[1] |=> refine_rp_ce[1] & (refine_rp_addr[15:8] == $past(refine_rp_addr[15:8])));
  a_cp_retry: assert property (@(posedge clk) disable iff (core_rst)
    refine_cp_ce & ~cp_gnt |=> refine_cp_ce & (refine_cp_addr == $past(refine_cp_addr)));

  ofe_sram_256x128 u_ref_pixels_0 (
    .clk   (clk),
    .ce    (census_rp_ce[0] | refine_rp_ce[0]),
    .we    (census_rp_ce[0] & census_rp_we[0]),
    .addr  (census_rp_ce[0] ? census_rp_addr[7:0] : refine_rp_addr[7:0]),
    .wdata (census_rp_wdata[127:0]),
    .rdata (rp_rdata[127:0])
  );

  ofe_sram_256x128 u_ref_pixels_1 (
    .clk   (clk),
    .ce    (census_rp_ce[1] | refine_rp_ce[1]),
    .we    (census_rp_ce[1] & census_rp_we[1]),
    .addr  (census_rp_ce[1] ? census_rp_addr[15:8] : refine_rp_addr[15:8]),
    .wdata (census_rp_wdata[255:128]),
    .rdata (rp_rdata[255:128])
  );

  ofe_sram_256x64 u_cur_pixels (
    .clk   (clk),
    .ce    (census_cp_ce | refine_cp_ce),
    .we    (census_cp_ce & census_cp_we),
    .addr  (census_cp_ce ? census_cp_addr : refine_cp_addr),
    .wdata (census_cp_wdata),
    .rdata (cp_rdata)
  );

  // ---------------------------------------------------------------
  // Flow and gradient memories
  // ---------------------------------------------------------------

  ofe_sram_256x128 u_flow_a (
    .clk   (clk),
    .ce    (fa_ce),
    .we    (fa_we),
    .addr  (fa_addr),
    .wdata (fa_wdata),
    .rdata (fa_rdata)
  );

  // Packer reads take priority
  ofe_sram_256x128 u_flow_b (
    .clk   (clk),
    .ce    (ob_ce | refine_fb_ce),
    .we    (~ob_ce & refine_fb_we),
    .addr  (ob_ce ? ob_addr : refine_fb_addr),
    .wdata (fb_wdata),
    .rdata (fb_rdata)
  );

  ofe_sram_256x128 u_grad (
    .clk   (clk),
    .ce    (gr_ce),
    .we    (gr_we),
    .addr  (gr_addr),
    .wdata (gr_wdata),
    .rdata (gr_rdata)
  );

endmodule
