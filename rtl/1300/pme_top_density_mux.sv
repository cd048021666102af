// ============================================================================
// pme_top_density_mux.sv : density return registers and select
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

  // Each slice's word lands in its own register with no logic ahead of it,
  // and the select follows the register. The registers are declared per
  // slice, since an array written under four gated clocks reads as a memory. The word is valid in the same cycle
  // as before, so the density credit loop keeps its length.
  logic [3:0]  word_valid_q;
  logic [63:0] word_q [4];
  logic [3:0]  word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= '0;
    end else begin
      word_valid_q <= dr_rvalid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    pme_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (dr_rvalid[s]),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk[s])
    );

    logic [63:0] word;

    always_ff @(posedge word_clk[s]) begin
      word <= dr_rdata[s];
    end

    assign word_q[s] = word;
  end

  // At most one slice returns a word per cycle
  always_comb begin
    density_word = '0;
    for (int s = 0; s < 4; s++) begin
      density_word = density_word | ({64{word_valid_q[s]}} & word_q[s]);
    end
  end

  assign density_word_valid = |word_valid_q;

endmodule
