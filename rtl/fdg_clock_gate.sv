// ============================================================================
// fdg_clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

module fdg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Kit cell: latch on the low phase, AND with the clock
  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
