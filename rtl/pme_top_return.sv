// ============================================================================
// pme_top_return.sv : partial force return and adder tree
// ============================================================================
module pme_top_return
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tags at broadcast
  input  logic        tag_push,
  input  logic [15:0] tag_in,

  // Partial forces from the slices
  input  logic [3:0]  part_valid,
  input  logic [95:0] part_force [4],

  // Sum to the output FIFO
  output logic        sum_valid,
  output logic [95:0] sum_force,
  output logic [15:0] sum_tag,

  output logic        active
);

  logic        return_valid;
  logic [95:0] return_force [4];
  logic        pair_valid;
  logic [95:0] pair_force [2];
  logic [15:0] pair_tag;
  logic [15:0] head_tag;
  logic        tags_waiting;

  logic        any_part;
  logic        return_clk;
  logic        pair_clk;
  logic        sum_clk;

  assign any_part = |part_valid;

  // --------------------------------------------------------------------------
  // Tag FIFO
  // --------------------------------------------------------------------------
  pme_top_tag_fifo u_tag_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (tag_push),
    .push_tag  (tag_in),
    .pop       (return_valid),
    .head_tag  (head_tag),
    .not_empty (tags_waiting)
  );

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      pair_valid   <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      return_valid <= any_part;
      pair_valid   <= return_valid;
      sum_valid    <= pair_valid;
    end
  end

  assign active = any_part | return_valid | pair_valid | sum_valid | tags_waiting;

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------
  pme_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (any_part),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int s = 0; s < 4; s++) begin
      return_force[s] <= part_force[s];
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree, pairs then total
  // --------------------------------------------------------------------------
  pme_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (return_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        pair_force[p][32*c +: 32] <= return_force[2*p][32*c +: 32] + return_force[2*p+1][32*c +: 32];
      end
    end
    pair_tag <= head_tag;
  end

  pme_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      sum_force[32*c +: 32] <= pair_force[0][32*c +: 32] + pair_force[1][32*c +: 32];
    end
    sum_tag <= pair_tag;
  end

endmodule
