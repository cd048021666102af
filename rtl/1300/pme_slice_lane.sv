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
  // The weight is held as radix-4 digits (one, two and negative selects), so
  // the multiplier stage starts at the row select. A weight is unsigned, so
  // its top digit is 0 or +1 and has no two or negative select.
  logic               operand_clk;
  logic signed [32:0] operand_a       [3];
  logic [8:0]         digit_one       [3];
  logic [7:0]         digit_two       [3];
  logic [7:0]         digit_negative  [3];
  logic [15:0]        weight          [3];
  logic [8:0]         weight_one      [3];
  logic [7:0]         weight_two      [3];
  logic [7:0]         weight_negative [3];
  logic               deposit_operand_q;
  logic               operand_valid_q;
  logic               operand_first_q;
  logic               operand_last_q;

  for (genvar c = 0; c < 3; c++) begin : g_digit
    logic [18:0] padded;

    assign weight[c] = gather ? wcell : wz[16*c +: 16];
    assign padded    = {2'b00, weight[c], 1'b0};

    for (genvar j = 0; j < 9; j++) begin : g_select
      logic upper;
      logic middle;
      logic lower;

      assign upper  = padded[2*j + 2];
      assign middle = padded[2*j + 1];
      assign lower  = padded[2*j];

      assign weight_one[c][j] = middle ^ lower;

      if (j < 8) begin : g_signed
        assign weight_two[c][j]      = (upper & !middle & !lower) | (!upper & middle & lower);
        assign weight_negative[c][j] = upper;
      end
    end
  end

  pme_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (deposit_load | cell_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  // A force component enters eight places up, so that both modes take the
  // same product bits 47:16 and share one set of partial registers.
  always_ff @(posedge operand_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (gather)
        operand_a[c] <= {25'(signed'(cell_force[21*c +: 21])), 8'd0};
      else
        operand_a[c] <= {1'b0, mxy};
      digit_one[c]      <= weight_one[c];
      digit_two[c]      <= weight_two[c];
      digit_negative[c] <= weight_negative[c];
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers, radix-4 rows reduced to carry-save form
  // --------------------------------------------------------------------------
  function automatic logic [95:0] compress (input logic [47:0] x, input logic [47:0] y,
                                            input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;

    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[46:0], 1'b0, sum};
  endfunction

  logic [47:0] row_sum   [3];
  logic [47:0] row_carry [3];

  for (genvar c = 0; c < 3; c++) begin : g_multiplier
    logic [33:0] multiplicand;
    logic [47:0] row [9];

    assign multiplicand = {operand_a[c][32], operand_a[c]};

    for (genvar j = 0; j < 9; j++) begin : g_row
      logic        one;
      logic        two;
      logic        negative;
      logic [33:0] magnitude;
      logic [33:0] signed_row;
      logic [35:0] top;

      assign one      = digit_one[c][j];
      assign two      = (j < 8) ? digit_two[c][j] : 1'b0;
      assign negative = (j < 8) ? digit_negative[c][j] : 1'b0;

      assign magnitude  = ({34{one}} & multiplicand) | ({34{two}} & {multiplicand[32:0], 1'b0});
      assign signed_row = magnitude ^ {34{negative}};

      // Sign extension by the inverted sign bit, with every row's -2^33 summed
      // into constant ones on row 0. This keeps the sign bits at fan-out one.
      if (j == 0) begin : g_first
        assign top    = {~signed_row[33], signed_row[33], signed_row[33], signed_row[32:0]};
        assign row[j] = {12'b0101_0101_0101, top};
      end else begin : g_next
        assign top    = {2'b00, ~signed_row[33], signed_row[32:0]};
        assign row[j] = (48'(top) << (2 * j)) | (48'(digit_negative[c][j - 1]) << (2 * j - 2));
      end
    end

    // Nine rows in four levels of 3:2 compressors
    logic [95:0] level_1a, level_1b, level_1c;
    logic [95:0] level_2a, level_2b;
    logic [95:0] level_3;
    logic [95:0] level_4;

    assign level_1a = compress(row[0], row[1], row[2]);
    assign level_1b = compress(row[3], row[4], row[5]);
    assign level_1c = compress(row[6], row[7], row[8]);
    assign level_2a = compress(level_1a[47:0], level_1a[95:48], level_1b[47:0]);
    assign level_2b = compress(level_1b[95:48], level_1c[47:0], level_1c[95:48]);
    assign level_3  = compress(level_2a[47:0], level_2a[95:48], level_2b[47:0]);
    assign level_4  = compress(level_3[47:0], level_3[95:48], level_2b[95:48]);

    assign row_sum[c]   = level_4[47:0];
    assign row_carry[c] = level_4[95:48];
  end

  // Columns 15:0 reach the result only through their carry into column 16.
  // That carry is kept as the carry out of columns 7:0 with the generate and
  // propagate of columns 15:8, and is resolved by one gate in the next cycle,
  // because a 16-bit carry behind the last compressor would not fit.
  logic        partial_clk;
  logic [31:0] partial_sum_q       [3];
  logic [31:0] partial_carry_q     [3];
  logic [2:0]  partial_low_carry_q;
  logic [2:0]  partial_generate_q;
  logic [2:0]  partial_propagate_q;
  logic        partial_valid_q;
  logic        partial_first_q;
  logic        partial_last_q;

  pme_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (deposit_operand_q | operand_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  logic [8:0] low_total    [3];
  logic [8:0] middle_total [3];

  for (genvar c = 0; c < 3; c++) begin : g_low
    assign low_total[c]    = {1'b0, row_sum[c][7:0]} + {1'b0, row_carry[c][7:0]};
    assign middle_total[c] = {1'b0, row_sum[c][15:8]} + {1'b0, row_carry[c][15:8]};
  end

  always_ff @(posedge partial_clk) begin
    for (int c = 0; c < 3; c++) begin
      partial_sum_q[c]       <= row_sum[c][47:16];
      partial_carry_q[c]     <= row_carry[c][47:16];
      partial_low_carry_q[c] <= low_total[c][8];
      partial_generate_q[c]  <= middle_total[c][8];
      partial_propagate_q[c] <= &(row_sum[c][15:8] ^ row_carry[c][15:8]);
    end
  end

  logic [2:0] carry_16;

  assign carry_16 = partial_generate_q | (partial_propagate_q & partial_low_carry_q);

  // Deposit products
  for (genvar c = 0; c < 3; c++) begin : g_product
    assign product[32*c +: 32] = partial_sum_q[c] + partial_carry_q[c] + 32'(carry_16[c]);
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

  // The running sum joins the carry-save term in one more compressor, and
  // the low carry enters the free bit 0 of its carry row.
  logic [95:0] sum_next;

  for (genvar c = 0; c < 3; c++) begin : g_accumulate
    logic [31:0] base;
    logic [31:0] total_sum;
    logic [31:0] total_carry;

    assign base        = partial_first_q ? 32'd0 : sum[32*c +: 32];
    assign total_sum   = base ^ partial_sum_q[c] ^ partial_carry_q[c];
    assign total_carry = {(base[30:0] & partial_sum_q[c][30:0]) | (base[30:0] & partial_carry_q[c][30:0])
                          | (partial_sum_q[c][30:0] & partial_carry_q[c][30:0]), carry_16[c]};

    assign sum_next[32*c +: 32] = total_sum + total_carry;
  end

  logic accumulate_clk;

  pme_clock_gate u_gate_accumulate (
    .clk       (clk),
    .enable    (partial_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum <= sum_next;
  end

endmodule
