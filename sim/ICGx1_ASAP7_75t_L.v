// ---------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v  simulation model of the clock gate cell
// ---------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Nonblocking, so that flops on the same edge keep the old enable.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
