// ---------------------------------------------------------------
// ofe_regs.sv  register file in the core domain
// ---------------------------------------------------------------

module ofe_regs #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [11:0] acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] acc_rdata,
  input  logic        err_type,
  input  logic        err_last,
  input  logic        tile_done,
  input  logic        hdr_push,
  input  logic [20:0] hdr_bits,
  input  logic        front_busy,
  input  logic        back_busy,
  input  logic        out_busy,
  input  logic        resync,
  output logic [3:0]  lambda,
  output logic [15:0] alpha2
);

  // ---------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA = 12'h004;
  localparam logic [11:0] ADDR_ALPHA2 = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TILES  = 12'h010;
  localparam logic [11:0] ADDR_HEADER = 12'h014;

  localparam logic [31:0] ID_VALUE = {24'h0FE100, 8'(LANES)};

  logic write;
  logic type_error;
  logic last_error;
  logic [15:0] tiles;
  logic [20:0] header;

  assign write = acc_valid & acc_we;

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda <= 4'd2;
      alpha2 <= 16'h0040;
    end else if (write & (acc_addr == ADDR_LAMBDA)) begin
      lambda <= acc_wdata[3:0];
    end else if (write & (acc_addr == ADDR_ALPHA2)) begin
      alpha2 <= (acc_wdata[15:0] == 16'd0) ? 16'd1 : acc_wdata[15:0];
    end
  end

  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      type_error <= 1'b0;
      last_error <= 1'b0;
    end else begin
      type_error <= err_type | (type_error & ~(write & (acc_addr == ADDR_STATUS) & acc_wdata[0]));
      last_error <= err_last | (last_error & ~(write & (acc_addr == ADDR_STATUS) & acc_wdata[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      tiles <= 16'd0;
    else if (tile_done)
      tiles <= tiles + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      header <= 21'd0;
    else if (hdr_push)
      header <= hdr_bits;
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  always_comb begin
    case (acc_addr)
      ADDR_ID:     acc_rdata = ID_VALUE;
      ADDR_LAMBDA: acc_rdata = {28'd0, lambda};
      ADDR_ALPHA2: acc_rdata = {16'd0, alpha2};
      ADDR_STATUS: acc_rdata = {20'd0, resync, out_busy, back_busy, front_busy, 6'd0, last_error, type_error};
      ADDR_TILES:  acc_rdata = {16'd0, tiles};
      ADDR_HEADER: acc_rdata = {11'd0, header};
      default:     acc_rdata = 32'd0;
    endcase
  end

endmodule
