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
  logic        partial_valid;
  logic [15:0] partial_tag;
  logic [15:0] head_tag;
  logic        tags_waiting;

  logic        any_part;
  logic        return_clk;
  logic        partial_clk;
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
      return_valid  <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      return_valid  <= any_part;
      partial_valid <= return_valid;
      sum_valid     <= partial_valid;
    end
  end

  assign active = any_part | return_valid | partial_valid | sum_valid | tags_waiting;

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
  // Carry-save stage
  // --------------------------------------------------------------------------
  // Two 3:2 compressors take the four partial forces to a sum and a carry
  // word per axis. This stage has no carry chain, so its slack is kept for
  // the wires from the return registers, which stand apart along the central
  // channel. Both words wrap at 32 bits, as the sum does.
  logic [95:0] compressed_sum;
  logic [95:0] compressed_carry;
  logic [95:0] partial_sum;
  logic [95:0] partial_carry;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [31:0] word [4];
      logic [31:0] sum_1;
      logic [31:0] carry_1;

      for (int s = 0; s < 4; s++) begin
        word[s] = return_force[s][32*c +: 32];
      end

      sum_1   = word[0] ^ word[1] ^ word[2];
      carry_1 = ((word[0] & word[1]) | (word[0] & word[2]) | (word[1] & word[2])) << 1;

      compressed_sum[32*c +: 32]   = sum_1 ^ carry_1 ^ word[3];
      compressed_carry[32*c +: 32] = ((sum_1 & carry_1) | (sum_1 & word[3]) | (carry_1 & word[3])) << 1;
    end
  end

  pme_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (return_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum   <= compressed_sum;
    partial_carry <= compressed_carry;
    partial_tag   <= head_tag;
  end

  // --------------------------------------------------------------------------
  // Final adder
  // --------------------------------------------------------------------------
  pme_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      sum_force[32*c +: 32] <= partial_sum[32*c +: 32] + partial_carry[32*c +: 32];
    end
    sum_tag <= partial_tag;
  end

endmodule
