// ============================================================================
// pme_top_density_mux.sv : registered density return mux
// ============================================================================
module pme_top_density_mux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  dr_rvalid,
  input  logic [63:0] dr_rdata [4],

  output logic        density_word_valid,
  output logic [63:0] density_word
);

  logic        any_valid;
  logic [63:0] selected;
  logic        data_clk;

  assign any_valid = |dr_rvalid;

  // At most one slice returns a word per cycle
  always_comb begin
    selected = '0;
    for (int s = 0; s < 4; s++) begin
      selected = selected | ({64{dr_rvalid[s]}} & dr_rdata[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      density_word_valid <= 1'b0;
    end else begin
      density_word_valid <= any_valid;
    end
  end

  pme_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (any_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    density_word <= selected;
  end

endmodule
