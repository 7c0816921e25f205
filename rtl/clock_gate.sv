// ----------------------------------------------------------------------------
// clock_gate.sv    Integrated clock gate with scan enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
