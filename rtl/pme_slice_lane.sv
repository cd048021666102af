// ============================================================================
// pme_slice_lane.sv : weighting lane of three multipliers
// ============================================================================
module pme_slice_lane
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gather,

  // Deposit operands
  input  logic         deposit_load,
  input  logic [31:0]  mxy,
  input  logic [47:0]  wz,
  output logic [95:0]  product,

  // Gather operands
  input  logic         cell_valid,
  input  logic         cell_first,
  input  logic         cell_last,
  input  logic [62:0]  cell_force,
  input  logic [15:0]  wcell,

  output logic [95:0]  sum,
  output logic         done,
  output logic         busy
);

  logic reset;

  assign reset = !rst_n;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic               operand_clk;
  logic signed [32:0] operand_a [3];
  logic [15:0]        operand_b [3];
  logic               deposit_operand_q;
  logic               operand_valid_q;
  logic               operand_first_q;
  logic               operand_last_q;

  pme_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (deposit_load | cell_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (gather) begin
        operand_a[c] <= 33'(signed'(cell_force[21*c +: 21]));
        operand_b[c] <= wcell;
      end else begin
        operand_a[c] <= {1'b0, mxy};
        operand_b[c] <= wz[16*c +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers, split in two halves of the weight
  // --------------------------------------------------------------------------
  logic               partial_clk;
  logic signed [33:0] partial_low_q  [3];
  logic signed [41:0] partial_high_q [3];
  logic               partial_valid_q;
  logic               partial_first_q;
  logic               partial_last_q;

  // The low eight bits of the low half never reach a result
  logic signed [41:0] partial_low [3];

  for (genvar c = 0; c < 3; c++) begin : g_partial
    assign partial_low[c] = operand_a[c] * $signed({1'b0, operand_b[c][7:0]});
  end

  pme_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (deposit_operand_q | operand_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int c = 0; c < 3; c++) begin
      partial_low_q[c]  <= partial_low[c][41:8];
      partial_high_q[c] <= operand_a[c] * $signed({1'b0, operand_b[c][15:8]});
    end
  end

  logic [28:0] term [3];

  for (genvar c = 0; c < 3; c++) begin : g_product
    logic signed [41:0] product_shifted;

    assign product_shifted = 42'(partial_low_q[c]) + partial_high_q[c];

    assign product[32*c +: 32] = product_shifted[39:8];
    assign term[c]             = product_shifted[28:0];
  end

  // --------------------------------------------------------------------------
  // Control and accumulators
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deposit_operand_q <= 1'b0;
      operand_valid_q   <= 1'b0;
      operand_first_q   <= 1'b0;
      operand_last_q    <= 1'b0;
      partial_valid_q   <= 1'b0;
      partial_first_q   <= 1'b0;
      partial_last_q    <= 1'b0;
      done              <= 1'b0;
    end else begin
      deposit_operand_q <= deposit_load;
      operand_valid_q   <= cell_valid;
      operand_first_q   <= cell_first;
      operand_last_q    <= cell_last;
      partial_valid_q   <= operand_valid_q;
      partial_first_q   <= operand_first_q;
      partial_last_q    <= operand_last_q;
      done              <= partial_valid_q & partial_last_q;
    end
  end

  assign busy = deposit_operand_q | operand_valid_q | partial_valid_q | done;

  logic accumulate_clk;

  pme_clock_gate u_gate_accumulate (
    .clk       (clk),
    .enable    (partial_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int c = 0; c < 3; c++)
      sum[32*c +: 32] <= (partial_first_q ? 32'd0 : sum[32*c +: 32]) + {{3{term[c][28]}}, term[c]};
  end

endmodule
