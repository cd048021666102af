// ============================================================================
// pme_slice_bank.sv : density and force bank of one slice
// ============================================================================
module pme_slice_bank
  import pme_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          gather,

  // Particle, port stage
  input  logic          load,
  input  logic [31:0]   particle_mass,
  input  logic [3:0]    particle_iy,
  input  logic [15:0]   particle_wz,

  // Particle, held stage
  input  logic          start,
  input  logic [47:0]   held_wxy,
  input  logic [31:0]   held_wz_next,
  input  logic          held_low_even,
  input  logic [1:0]    held_xhi,
  input  logic [3:0]    held_zlo,
  input  logic [3:0]    held_zup,

  // Weighting lane
  output logic          lane_deposit,
  output logic          lane_gather,
  output logic          lane_first,
  output logic          lane_last,
  output logic [31:0]   lane_mxy,
  output logic [62:0]   lane_cell,
  output logic [15:0]   lane_wcell,
  input  logic [95:0]   lane_product,

  // Clear, density read, force write
  input  logic          clear,
  input  logic [7:0]    clear_address,
  input  logic          density_read,
  input  logic [7:0]    density_address,
  output logic [63:0]   read_word,
  input  logic          force_write,
  input  logic [7:0]    force_address,
  input  logic [125:0]  force_data,

  output logic          busy
);

  logic reset;

  assign reset = !rst_n;

  // --------------------------------------------------------------------------
  // Row and weight select of this bank
  // --------------------------------------------------------------------------
  logic [1:0] y_offset;
  logic [2:0] weight_select;
  logic [1:0] row;

  assign y_offset = BANK - particle_iy[1:0];

  always_comb begin
    weight_select = 3'b000;
    row           = particle_iy[3:2];
    case (y_offset)
      2'd0: weight_select = 3'b010;
      2'd1: begin
        weight_select = 3'b100;
        row           = particle_iy[3:2] + ((BANK == 2'd0) ? 2'd1 : 2'd0);
      end
      2'd3: begin
        weight_select = 3'b001;
        row           = particle_iy[3:2] - ((BANK == 2'd3) ? 2'd1 : 2'd0);
      end
      default: weight_select = 3'b000;
    endcase
  end

  // Particle registers
  logic       particle_clk;
  logic [2:0] weight_select_q;
  logic [1:0] row_q;
  logic       active_q;

  pme_clock_gate u_gate_particle (
    .clk       (clk),
    .enable    (load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (particle_clk)
  );

  always_ff @(posedge particle_clk) begin
    weight_select_q <= weight_select;
    row_q           <= row;
    active_q        <= |weight_select;
  end

  // A bank with no stencil row takes a zero weight
  logic [15:0] wxy;

  assign wxy = ({16{weight_select_q[0]}} & held_wxy[15:0])
             | ({16{weight_select_q[1]}} & held_wxy[31:16])
             | ({16{weight_select_q[2]}} & held_wxy[47:32]);

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  logic       deposit0;
  logic [2:1] deposit_q;
  logic       frame0_q;
  logic       frame1_q;
  logic       frame2_q;
  logic       frame3_q;
  logic       gather0;
  logic [4:1] gather_q;

  assign deposit0 = start & !gather & active_q;
  assign gather0  = start & gather;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deposit_q <= '0;
      frame0_q  <= 1'b0;
      frame1_q  <= 1'b0;
      frame2_q  <= 1'b0;
      frame3_q  <= 1'b0;
      gather_q  <= '0;
    end else begin
      deposit_q <= {deposit_q[1], deposit0};
      frame0_q  <= deposit_q[2];
      frame1_q  <= frame0_q;
      frame2_q  <= frame1_q;
      frame3_q  <= frame2_q;
      gather_q  <= {gather_q[3:1], gather0};
    end
  end

  // Particle words and parity, held from the start
  logic       start_clk;
  logic [7:0] start_lower_q;
  logic [7:0] start_upper_q;
  logic       low_even_q;

  pme_clock_gate u_gate_start (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_lower_q <= {held_xhi, row_q, held_zlo};
    start_upper_q <= {held_xhi, row_q, held_zup};
    low_even_q    <= held_low_even;
  end

  // --------------------------------------------------------------------------
  // Former: mass x wxy in deposit, wxy x wz per cell in gather
  // --------------------------------------------------------------------------
  logic        operand_clk;
  logic [31:0] operand_next;
  logic [31:0] operand_q;

  // Mass for deposit, or the z weights one after another for gather
  pme_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (load | gather0 | gather_q[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_comb begin
    if (load)
      operand_next = gather ? {16'd0, particle_wz} : particle_mass;
    else if (gather0)
      operand_next = {16'd0, held_wz_next[15:0]};
    else
      operand_next = {16'd0, held_wz_next[31:16]};
  end

  // Three times the operand is formed as the operand is loaded, so that the
  // product's stage starts from registers alone.
  logic [32:0] triple_sum;
  logic        triple_carry;
  logic [33:0] operand_triple_q;

  pme_slice_prefix_adder #(
    .WIDTH (33)
  ) u_triple_add (
    .a     ({1'b0, operand_next}),
    .b     ({operand_next, 1'b0}),
    .sum   (triple_sum),
    .carry (triple_carry)
  );

  always_ff @(posedge operand_clk) begin
    operand_q        <= operand_next;
    operand_triple_q <= {triple_carry, triple_sum};
  end

  // Radix-4 carry-save product. Each digit of wxy picks 0, 1, 2 or 3 times
  // the operand, so the late weight enters eight rows instead of sixteen.
  function automatic logic [47:0] save_bits(input logic [47:0] a, input logic [47:0] b,
                                            input logic [47:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] carry_bits(input logic [47:0] a, input logic [47:0] b,
                                             input logic [47:0] c);
    return {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
  endfunction

  logic [47:0] product_rows [8];
  logic [47:0] level_1 [6];
  logic [47:0] level_2 [4];
  logic [47:0] level_3 [3];

  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [1:0]  digit;
    logic [33:0] multiple;

    assign digit    = wxy[2*k +: 2];
    assign multiple = ({34{digit == 2'd1}} & {2'b00, operand_q})
                    | ({34{digit == 2'd2}} & {1'b0, operand_q, 1'b0})
                    | ({34{digit == 2'd3}} & operand_triple_q);

    assign product_rows[k] = {14'd0, multiple} << (2 * k);
  end

  // Three levels of 3:2 counters, 8 > 6 > 4 > 3 words
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_1[2*g]     = save_bits(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
      level_1[2*g + 1] = carry_bits(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
    end
    level_1[4] = product_rows[6];
    level_1[5] = product_rows[7];

    for (int g = 0; g < 2; g++) begin
      level_2[2*g]     = save_bits(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g + 1] = carry_bits(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end

    level_3[0] = save_bits(level_2[0], level_2[1], level_2[2]);
    level_3[1] = carry_bits(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
  end

  // The rows' shifts leave the carry and row words at zero outside these
  // ranges, and the sum word's bits below 5 can never carry into the result.
  logic         partial_clk;
  logic [47:5]  partial_sum_q;
  logic [44:5]  partial_carry_q;
  logic [46:13] partial_row_q;

  pme_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (deposit0 | gather0 | gather_q[1] | gather_q[2]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum_q   <= level_3[0][47:5];
    partial_carry_q <= level_3[1][44:5];
    partial_row_q   <= level_3[2][46:13];
  end

  // Last counter level and the add
  logic [47:0] partial_words [3];
  logic [47:0] former_save;
  logic [47:0] former_carry;
  logic [47:0] former_product;
  logic [31:0] former_q;

  assign partial_words[0] = {partial_sum_q, 5'd0};
  assign partial_words[1] = {3'd0, partial_carry_q, 5'd0};
  assign partial_words[2] = {1'b0, partial_row_q, 13'd0};

  assign former_save  = save_bits(partial_words[0], partial_words[1], partial_words[2]);
  assign former_carry = carry_bits(partial_words[0], partial_words[1], partial_words[2]);

  pme_slice_prefix_adder #(
    .WIDTH (48)
  ) u_former_add (
    .a     (former_save),
    .b     (former_carry),
    .sum   (former_product),
    .carry ()
  );

  logic former_clk;

  pme_clock_gate u_gate_former (
    .clk       (clk),
    .enable    (deposit_q[1] | gather_q[1] | gather_q[2] | gather_q[3]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (former_clk)
  );

  always_ff @(posedge former_clk) begin
    former_q <= former_product[47:16];
  end

  // --------------------------------------------------------------------------
  // Force read and cell select
  // --------------------------------------------------------------------------
  logic         force_enable;
  logic [7:0]   force_array_address;
  logic [127:0] force_read_data;

  assign force_enable = gather0 | gather_q[1] | force_write;

  always_comb begin
    if (gather0)
      force_array_address = {held_xhi, row_q, held_zlo};
    else if (gather_q[1])
      force_array_address = {held_xhi, row_q, held_zup};
    else
      force_array_address = force_address;
  end

  pme_sram_256x128 u_force (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (force_enable),
    .write      (force_write),
    .address    (force_array_address),
    .write_data ({2'b00, force_data}),
    .read_data  (force_read_data)
  );

  logic         capture_clk;
  logic [125:0] force_q;
  logic [62:0]  force_hold_q;

  pme_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (gather_q[1] | gather_q[2]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    force_q <= force_read_data[125:0];
    if (gather_q[2])
      force_hold_q <= force_q[125:63];
  end

  // Cell select, one-hot over hold, high half and low half
  logic [2:0] cell_select_q;

  always_ff @(posedge clk) begin
    if (gather_q[1] | gather_q[3])
      cell_select_q <= low_even_q ? 3'b001 : 3'b010;
    else if (gather_q[2])
      cell_select_q <= low_even_q ? 3'b100 : 3'b001;
  end

  assign lane_cell = ({63{cell_select_q[0]}} & force_q[62:0])
                   | ({63{cell_select_q[1]}} & force_q[125:63])
                   | ({63{cell_select_q[2]}} & force_hold_q);

  assign lane_deposit = deposit_q[2];
  assign lane_gather  = gather_q[2] | gather_q[3] | gather_q[4];
  assign lane_first   = gather_q[2];
  assign lane_last    = gather_q[4];
  assign lane_mxy     = former_q;
  assign lane_wcell   = former_q[15:0];

  // --------------------------------------------------------------------------
  // Deposit contributions, lower word then upper word
  // --------------------------------------------------------------------------
  logic        contribution_clk;
  logic [63:0] contribution_q;
  logic [63:0] upper_q;

  pme_clock_gate u_gate_contribution (
    .clk       (clk),
    .enable    (frame1_q | frame2_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    if (frame1_q) begin
      contribution_q <= {lane_product[31:0], low_even_q ? lane_product[95:64] : 32'd0};
      upper_q        <= {low_even_q ? 32'd0 : lane_product[95:64], lane_product[63:32]};
    end else begin
      contribution_q <= upper_q;
    end
  end

  // --------------------------------------------------------------------------
  // Density read-modify-write
  // --------------------------------------------------------------------------
  // The frame outlasts the start registers, so its words are copied at F0
  logic       frame_clk;
  logic [7:0] lower_address_q;
  logic [7:0] upper_address_q;

  pme_clock_gate u_gate_frame (
    .clk       (clk),
    .enable    (frame0_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    lower_address_q <= start_lower_q;
    upper_address_q <= start_upper_q;
  end

  logic        pending_valid_q;
  logic [7:0]  pending_address_q;
  logic [63:0] pending_q;
  logic        pending_write;

  // The pending upper word goes out in the first cycle the array is free
  assign pending_write = pending_valid_q & !(frame0_q | frame1_q | frame3_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid_q <= 1'b0;
    else if (frame3_q)
      pending_valid_q <= 1'b1;
    else if (pending_write)
      pending_valid_q <= 1'b0;
  end

  // Forward compare in the read cycle, zlo at F0 and zup at F1
  logic [1:0] forward_q;
  logic [7:0] frame_address;

  assign frame_address = frame0_q ? start_lower_q : upper_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_q <= 2'b00;
    else
      forward_q <= {2{(frame0_q | frame1_q) & pending_valid_q & (pending_address_q == frame_address)}};
  end

  // Registered read with the forward select
  logic        density_read_q;
  logic        read_clk;
  logic [63:0] density_read_data;
  logic [63:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      density_read_q <= 1'b0;
    else
      density_read_q <= density_read;
  end

  pme_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (frame1_q | frame2_q | density_read_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The pending sum is taken here, in the cycle after the read, so that the
  // accumulate loop holds only the add. The array output arrives late in
  // this cycle, and the select after it still leaves about 450 ps.
  always_ff @(posedge read_clk) begin
    read_q[31:0]  <= forward_q[0] ? pending_q[31:0] : density_read_data[31:0];
    read_q[63:32] <= forward_q[1] ? pending_q[63:32] : density_read_data[63:32];
  end

  assign read_word = read_q;

  // Accumulate, each cell saturating at 2^32 - 1
  logic [63:0] total;
  logic [1:0]  total_carry;
  logic [63:0] sum_word;

  for (genvar c = 0; c < 2; c++) begin : g_cell
    pme_slice_prefix_adder #(
      .WIDTH (32)
    ) u_add (
      .a     (read_q[32*c +: 32]),
      .b     (contribution_q[32*c +: 32]),
      .sum   (total[32*c +: 32]),
      .carry (total_carry[c])
    );

    assign sum_word[32*c +: 32] = total[32*c +: 32] | {32{total_carry[c]}};
  end

  logic        lower_clk;
  logic [63:0] lower_sum_q;

  pme_clock_gate u_gate_lower (
    .clk       (clk),
    .enable    (frame2_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_sum_q <= sum_word;
  end

  logic pending_clk;

  pme_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (frame3_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_q         <= sum_word;
    pending_address_q <= upper_address_q;
  end

  // Density array port
  logic        density_enable;
  logic        density_write;
  logic [7:0]  density_array_address;
  logic [63:0] density_write_data;

  assign density_enable = frame0_q | frame1_q | frame3_q | pending_write | clear | density_read;
  assign density_write  = frame3_q | pending_write | clear;

  always_comb begin
    if (frame0_q)
      density_array_address = start_lower_q;
    else if (frame1_q)
      density_array_address = upper_address_q;
    else if (frame3_q)
      density_array_address = lower_address_q;
    else if (pending_write)
      density_array_address = pending_address_q;
    else if (clear)
      density_array_address = clear_address;
    else
      density_array_address = density_address;
  end

  always_comb begin
    if (frame3_q)
      density_write_data = lower_sum_q;
    else if (pending_write)
      density_write_data = pending_q;
    else
      density_write_data = 64'd0;
  end

  pme_sram_256x64 u_density (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (density_enable),
    .write      (density_write),
    .address    (density_array_address),
    .write_data (density_write_data),
    .read_data  (density_read_data)
  );

  assign busy = (|deposit_q) | frame0_q | frame1_q | frame2_q | frame3_q | pending_valid_q | (|gather_q) | density_read_q;

endmodule
