// ============================================================================
// pme_slice.sv : bank slice, four density and force banks
// ============================================================================
module pme_slice
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Mode
  input  logic         ctl_gather,

  // Particle broadcast
  input  logic         bc_valid,
  input  logic [31:0]  bc_mass,
  input  logic [1:0]   bc_xhi,
  input  logic [15:0]  bc_wx,
  input  logic [3:0]   bc_iy,
  input  logic [47:0]  bc_wy,
  input  logic [4:0]   bc_iz,
  input  logic [47:0]  bc_wz,

  // Clear
  input  logic         clr_valid,
  input  logic [7:0]   clr_addr,

  // Density read
  input  logic         dr_valid,
  input  logic [1:0]   dr_bank,
  input  logic [7:0]   dr_addr,
  output logic         dr_rvalid,
  output logic [63:0]  dr_rdata,

  // Force write
  input  logic         fw_valid,
  input  logic [1:0]   fw_bank,
  input  logic [7:0]   fw_addr,
  input  logic [125:0] fw_data,

  // Partial force
  output logic         part_valid,
  output logic [95:0]  part_force,

  output logic         busy
);

  localparam int BANKS_PER_LANE = 4 / WEIGHTING_LANES;

  logic reset;

  assign reset = !rst_n;

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic         gather_q;
  logic         particle_valid_q;
  logic [31:0]  particle_mass_q;
  logic [1:0]   particle_xhi_q;
  logic [15:0]  particle_wx_q;
  logic [3:0]   particle_iy_q;
  logic [47:0]  particle_wy_q;
  logic [4:0]   particle_iz_q;
  logic [47:0]  particle_wz_q;
  logic         clear_valid_q;
  logic [7:0]   clear_address_q;
  logic         read_valid_q;
  logic [1:0]   read_bank_q;
  logic [7:0]   read_address_q;
  logic         write_valid_q;
  logic [1:0]   write_bank_q;
  logic [7:0]   write_address_q;
  logic [125:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_q         <= 1'b0;
      particle_valid_q <= 1'b0;
      clear_valid_q    <= 1'b0;
      read_valid_q     <= 1'b0;
      write_valid_q    <= 1'b0;
    end else begin
      gather_q         <= ctl_gather;
      particle_valid_q <= bc_valid;
      clear_valid_q    <= clr_valid;
      read_valid_q     <= dr_valid;
      write_valid_q    <= fw_valid;
    end
  end

  // Port data is sampled every cycle, because a gate enabled from a port would
  // put logic between that port and its first register.
  always_ff @(posedge clk) begin
    particle_mass_q <= bc_mass;
    particle_xhi_q  <= bc_xhi;
    particle_wx_q   <= bc_wx;
    particle_iy_q   <= bc_iy;
    particle_wy_q   <= bc_wy;
    particle_iz_q   <= bc_iz;
    particle_wz_q   <= bc_wz;
    clear_address_q <= clr_addr;
    read_bank_q     <= dr_bank;
    read_address_q  <= dr_addr;
    write_bank_q    <= fw_bank;
    write_address_q <= fw_addr;
    write_data_q    <= fw_data;
  end

  // --------------------------------------------------------------------------
  // Particle stage
  // --------------------------------------------------------------------------
  // The x-y weight products take two cycles, so every particle field passes
  // through this stage and the banks see the particle one cycle later than
  // the port registers. The bank schedule counts from its load and start, so
  // the whole particle moves together.
  logic        stage_clk;
  logic        stage_valid_q;
  logic [31:0] stage_mass_q;
  logic [1:0]  stage_xhi_q;
  logic [3:0]  stage_iy_q;
  logic [4:0]  stage_iz_q;
  logic [47:0] stage_wz_q;
  logic [23:0] stage_wxy_sum_q       [3];
  logic [23:0] stage_wxy_carry_q     [3];
  logic [2:0]  stage_wxy_low_carry_q;

  // Product of the x weight with each y weight: radix-4 digits of wx, shared
  // by the three products, and rows reduced to carry-save form in this cycle.
  // The carry-propagate add waits for the next cycle.
  function automatic logic [63:0] compress (input logic [31:0] x, input logic [31:0] y,
                                            input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;

    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[30:0], 1'b0, sum};
  endfunction

  logic [18:0] wx_padded;
  logic [8:0]  wx_one;
  logic [8:0]  wx_two;
  logic [8:0]  wx_negative;

  assign wx_padded = {2'b00, particle_wx_q, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : g_wx_digit
    logic upper;
    logic middle;
    logic lower;

    assign upper  = wx_padded[2*j + 2];
    assign middle = wx_padded[2*j + 1];
    assign lower  = wx_padded[2*j];

    assign wx_one[j]      = middle ^ lower;
    assign wx_two[j]      = (upper & !middle & !lower) | (!upper & middle & lower);
    assign wx_negative[j] = upper;
  end

  logic [31:0] wxy_sum   [3];
  logic [31:0] wxy_carry [3];

  for (genvar k = 0; k < 3; k++) begin : g_wxy
    logic [17:0] multiplicand;
    logic [31:0] row [9];

    assign multiplicand = {2'b00, particle_wy_q[16*k +: 16]};

    for (genvar j = 0; j < 9; j++) begin : g_row
      logic [17:0] magnitude;
      logic [17:0] signed_row;
      logic [19:0] top;

      assign magnitude  = ({18{wx_one[j]}} & multiplicand) | ({18{wx_two[j]}} & {multiplicand[16:0], 1'b0});
      assign signed_row = magnitude ^ {18{wx_negative[j]}};

      // Sign extension as in the lane multipliers, by the inverted sign bit
      // and constant ones on row 0
      if (j == 0) begin : g_first
        assign top    = {~signed_row[17], signed_row[17], signed_row[17], signed_row[16:0]};
        assign row[j] = {12'b0101_0101_0101, top};
      end else begin : g_next
        assign top    = {2'b00, ~signed_row[17], signed_row[16:0]};
        assign row[j] = (32'(top) << (2 * j)) | (32'(wx_negative[j - 1]) << (2 * j - 2));
      end
    end

    logic [63:0] level_1a, level_1b, level_1c;
    logic [63:0] level_2a, level_2b;
    logic [63:0] level_3;
    logic [63:0] level_4;

    assign level_1a = compress(row[0], row[1], row[2]);
    assign level_1b = compress(row[3], row[4], row[5]);
    assign level_1c = compress(row[6], row[7], row[8]);
    assign level_2a = compress(level_1a[31:0], level_1a[63:32], level_1b[31:0]);
    assign level_2b = compress(level_1b[63:32], level_1c[31:0], level_1c[63:32]);
    assign level_3  = compress(level_2a[31:0], level_2a[63:32], level_2b[31:0]);
    assign level_4  = compress(level_3[31:0], level_3[63:32], level_2b[63:32]);

    assign wxy_sum[k]   = level_4[31:0];
    assign wxy_carry[k] = level_4[63:32];
  end

  logic [8:0] wxy_low_total [3];

  for (genvar k = 0; k < 3; k++) begin : g_wxy_low
    assign wxy_low_total[k] = {1'b0, wxy_sum[k][7:0]} + {1'b0, wxy_carry[k][7:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= particle_valid_q;
  end

  pme_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (particle_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Columns 7:0 are kept as their carry alone
  always_ff @(posedge stage_clk) begin
    stage_mass_q <= particle_mass_q;
    stage_xhi_q  <= particle_xhi_q;
    stage_iy_q   <= particle_iy_q;
    stage_iz_q   <= particle_iz_q;
    stage_wz_q   <= particle_wz_q;
    for (int k = 0; k < 3; k++) begin
      stage_wxy_sum_q[k]       <= wxy_sum[k][31:8];
      stage_wxy_carry_q[k]     <= wxy_carry[k][31:8];
      stage_wxy_low_carry_q[k] <= wxy_low_total[k][8];
    end
  end

  // --------------------------------------------------------------------------
  // Held particle, kept until the next one
  // --------------------------------------------------------------------------
  logic        held_clk;
  logic [47:0] held_wxy;
  logic [47:0] held_wz;
  logic        held_low_even;
  logic [1:0]  held_xhi;
  logic [3:0]  held_zlo;
  logic [3:0]  held_zup;
  logic [4:0]  z_low;

  assign z_low = stage_iz_q - 5'd1;

  // wxy = (wx * wy) >> 16, shared by the banks
  logic [23:0] wxy_total [3];

  for (genvar k = 0; k < 3; k++) begin : g_held_wxy
    assign wxy_total[k] = stage_wxy_sum_q[k] + stage_wxy_carry_q[k] + 24'(stage_wxy_low_carry_q[k]);
  end

  pme_clock_gate u_gate_held (
    .clk       (clk),
    .enable    (stage_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_wxy      <= {wxy_total[2][23:8], wxy_total[1][23:8], wxy_total[0][23:8]};
    held_wz       <= stage_wz_q;
    held_low_even <= stage_iz_q[0];
    held_xhi      <= stage_xhi_q;
    held_zlo      <= z_low[4:1];
    held_zup      <= z_low[4:1] + 4'd1;
  end

  // Deposit z weights in lane order: lower high half, upper low half, edge cell
  logic [47:0] deposit_wz;

  assign deposit_wz = held_low_even ? {held_wz[15:0], held_wz[47:32], held_wz[31:16]}
                                    : {held_wz[47:32], held_wz[31:16], held_wz[15:0]};

  // --------------------------------------------------------------------------
  // Bank starts
  // --------------------------------------------------------------------------
  logic [3:0] bank_start;
  logic       start_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_q <= 1'b0;
    else
      start_q <= stage_valid_q;
  end

  if (WEIGHTING_LANES == 4) begin : g_start_four
    assign bank_start = {4{start_q}};
  end else begin : g_start_two
    // The odd bank of a lane follows the even one by one lane turn
    logic [2:0] delay_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        delay_q <= '0;
      else
        delay_q <= {delay_q[1:0], start_q};
    end

    logic odd_start;

    assign odd_start  = gather_q ? delay_q[2] : delay_q[0];
    assign bank_start = {odd_start, start_q, odd_start, start_q};
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic        lane_deposit [4];
  logic        lane_gather  [4];
  logic        lane_first   [4];
  logic        lane_last    [4];
  logic [31:0] lane_mxy     [4];
  logic [62:0] lane_cell    [4];
  logic [15:0] lane_wcell   [4];
  logic [95:0] lane_product [WEIGHTING_LANES];
  logic [63:0] read_word    [4];
  logic [3:0]  bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    pme_slice_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .gather          (gather_q),
      .load            (stage_valid_q),
      .particle_mass   (stage_mass_q),
      .particle_iy     (stage_iy_q),
      .particle_wz     (stage_wz_q[15:0]),
      .start           (bank_start[b]),
      .held_wxy        (held_wxy),
      .held_wz_next    (held_wz[47:16]),
      .held_low_even   (held_low_even),
      .held_xhi        (held_xhi),
      .held_zlo        (held_zlo),
      .held_zup        (held_zup),
      .lane_deposit    (lane_deposit[b]),
      .lane_gather     (lane_gather[b]),
      .lane_first      (lane_first[b]),
      .lane_last       (lane_last[b]),
      .lane_mxy        (lane_mxy[b]),
      .lane_cell       (lane_cell[b]),
      .lane_wcell      (lane_wcell[b]),
      .lane_product    (lane_product[b / BANKS_PER_LANE]),
      .clear           (clear_valid_q),
      .clear_address   (clear_address_q),
      .density_read    (read_valid_q && read_bank_q == 2'(b)),
      .density_address (read_address_q),
      .read_word       (read_word[b]),
      .force_write     (write_valid_q && write_bank_q == 2'(b)),
      .force_address   (write_address_q),
      .force_data      (write_data_q),
      .busy            (bank_busy[b])
    );
  end

  // --------------------------------------------------------------------------
  // Weighting lanes
  // --------------------------------------------------------------------------
  logic [95:0] lane_sum  [WEIGHTING_LANES];
  logic        lane_done [WEIGHTING_LANES];
  logic        lane_busy [WEIGHTING_LANES];

  for (genvar l = 0; l < WEIGHTING_LANES; l++) begin : g_lane
    localparam int EVEN = l * BANKS_PER_LANE;
    localparam int ODD  = EVEN + BANKS_PER_LANE - 1;

    // At two lanes the odd bank takes the lane when it asks for it
    logic odd_turn;

    assign odd_turn = (BANKS_PER_LANE == 2) && (lane_deposit[ODD] || lane_gather[ODD]);

    pme_slice_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .gather       (gather_q),
      .deposit_load (lane_deposit[EVEN] || lane_deposit[ODD]),
      .mxy          (odd_turn ? lane_mxy[ODD] : lane_mxy[EVEN]),
      .wz           (deposit_wz),
      .product      (lane_product[l]),
      .cell_valid   (lane_gather[EVEN] || lane_gather[ODD]),
      .cell_first   (lane_first[EVEN]),
      .cell_last    (lane_last[ODD]),
      .cell_force   (odd_turn ? lane_cell[ODD] : lane_cell[EVEN]),
      .wcell        (odd_turn ? lane_wcell[ODD] : lane_wcell[EVEN]),
      .sum          (lane_sum[l]),
      .done         (lane_done[l]),
      .busy         (lane_busy[l])
    );
  end

  // --------------------------------------------------------------------------
  // Slice sum
  // --------------------------------------------------------------------------
  logic [95:0] slice_sum;

  always_comb begin
    slice_sum = '0;
    for (int c = 0; c < 3; c++)
      for (int l = 0; l < WEIGHTING_LANES; l++)
        slice_sum[32*c +: 32] = slice_sum[32*c +: 32] + lane_sum[l][32*c +: 32];
  end

  logic part_clk;

  pme_clock_gate u_gate_part (
    .clk       (clk),
    .enable    (lane_done[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_force <= slice_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= lane_done[0];
  end

  // --------------------------------------------------------------------------
  // Density read return
  // --------------------------------------------------------------------------
  logic       return_valid_q;
  logic       select_valid_q;
  logic [1:0] return_bank_q;
  logic [1:0] select_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      dr_rvalid      <= 1'b0;
    end else begin
      return_valid_q <= read_valid_q;
      select_valid_q <= return_valid_q;
      dr_rvalid      <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_q <= read_bank_q;
    select_bank_q <= return_bank_q;
  end

  logic return_clk;

  pme_clock_gate u_gate_return (
    .clk       (clk),
    .enable    (select_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    dr_rdata <= read_word[select_bank_q];
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  logic lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int l = 0; l < WEIGHTING_LANES; l++)
      lanes_busy = lanes_busy | lane_busy[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= particle_valid_q | stage_valid_q | clear_valid_q | read_valid_q | write_valid_q | start_q
            | (|bank_busy) | lanes_busy | return_valid_q | select_valid_q;
  end

endmodule
