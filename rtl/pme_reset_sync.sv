// ============================================================================
// pme_reset_sync.sv : three-stage reset synchronizer
// ============================================================================
module pme_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic [2:0] stage;

  // Asserts at once, releases on the third rising edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign rst_n_sync = stage[2];

endmodule
