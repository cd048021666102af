// ============================================================================
// pme_sram_256x128.sv : single-port 256x128 SRAM wrapper
// ============================================================================
module pme_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Access clock
  // The macro is clocked only in cycles with an access. In scan shift the
  // gate's test enable runs the clock, and the macro enable is held low
  // there, so shift neither reads nor writes the array.
  logic macro_clk;
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
