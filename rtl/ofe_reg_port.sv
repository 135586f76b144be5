// ---------------------------------------------------------------
// ofe_reg_port.sv  four-phase register port across reg_clk and clk
// ---------------------------------------------------------------

module ofe_reg_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        core_rst,
  input  logic        port_core_rst,
  input  logic        port_rst,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // ---------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------

  logic request;
  logic acknowledge;
  logic core_ack_sync;
  logic core_ack;
  logic [31:0] read_hold;

  // A request rises only once the previous acknowledge has been seen low.
  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      request <= request & reg_req;
      acknowledge <= request | core_ack_sync;
    end else begin
      request <= request | (reg_req & ~core_ack_sync);
      acknowledge <= request & core_ack_sync;
    end
  end

  always_ff @(posedge reg_clk)
    if (request & ~acknowledge & core_ack_sync)
      reg_rdata <= read_hold;

  assign reg_ack = acknowledge & ~test_mode;

  ofe_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // ---------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------

  logic request_sync;

  ofe_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The host holds address and data stable while the request is high.
  // During a port reset, and after it while a request from before the
  // reset still leaves the synchronizer, core_ack follows request_sync so
  // that no access is made with the idle bus.
  assign acc_valid = request_sync & ~core_ack & ~core_rst & ~port_core_rst;
  assign acc_we = reg_we;
  assign acc_addr = reg_addr;
  assign acc_wdata = reg_wdata;

  // Reset from reg_rst_n only, so that a core reset never drops a taken access.
  always_ff @(posedge clk) begin
    if (port_core_rst)
      core_ack <= request_sync;
    else if (core_ack)
      core_ack <= request_sync;
    else
      core_ack <= acc_valid;
  end

  always_ff @(posedge clk)
    if (acc_valid)
      read_hold <= acc_rdata;

endmodule
