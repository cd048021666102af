// ============================================================================
// pme_clock_gate.sv : integrated clock gate with reset and test enable
// ============================================================================
module pme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset forces the clock on, so that synchronous resets reach gated registers
  logic enable_or_reset;

  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
