// ============================================================================
// pme_top_force_write.sv : force word distribution register to slices
// ============================================================================
module pme_top_force_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Force word from the front end
  input  logic         fw_valid,
  input  logic [3:0]   fw_x,
  input  logic [3:0]   fw_y,
  input  logic [3:0]   fw_zp,
  input  logic [125:0] fw_data,

  // Write to the owning slice
  output logic [3:0]   slice_fw_valid,
  output logic [1:0]   slice_fw_bank,
  output logic [7:0]   slice_fw_addr,
  output logic [125:0] slice_fw_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fw_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slice_fw_valid[s] <= fw_valid && (fw_x[1:0] == 2'(s));
      end
    end
  end

  pme_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fw_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slice_fw_bank <= fw_y[1:0];
    slice_fw_addr <= {fw_x[3:2], fw_y[3:2], fw_zp};
    slice_fw_data <= fw_data;
  end

endmodule
