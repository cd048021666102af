// ============================================================================
// pme_slice_prefix_adder.sv : Kogge-Stone adder with carry out
// ============================================================================
module pme_slice_prefix_adder #(
  parameter int WIDTH = 32
)
(
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group generate and propagate, spans doubling at each level
  logic [WIDTH-1:0] generate_bits  [LEVELS + 1];
  logic [WIDTH-1:0] propagate_bits [LEVELS + 1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level + 1][i]  = generate_bits[level][i]
                                            | (propagate_bits[level][i] & generate_bits[level][i - SPAN]);
        assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - SPAN];
      end else begin : g_pass
        assign generate_bits[level + 1][i]  = generate_bits[level][i];
        assign propagate_bits[level + 1][i] = propagate_bits[level][i];
      end
    end
  end

  // Carry into bit i is the group generate of bits i - 1 to 0
  assign sum   = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign carry = generate_bits[LEVELS][WIDTH-1];

endmodule
