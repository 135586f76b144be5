// ---------------------------------------------------------------
// fakeram_256x128.v  simulation model of the 256x128 macro
// ---------------------------------------------------------------

module fakeram_256x128 (
  output reg  [127:0]  rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [127:0]  wd_in,
  input                clk,
  input                ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // An unknown address or write enable spoils the whole array, as in the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in === 1'bx || ^we_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
