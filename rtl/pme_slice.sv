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

  assign z_low = particle_iz_q - 5'd1;

  // Product of the x weight with each y weight, shared by the banks
  logic [31:0] wxy_product [3];

  for (genvar k = 0; k < 3; k++) begin : g_wxy
    assign wxy_product[k] = particle_wx_q * particle_wy_q[16*k +: 16];
  end

  pme_clock_gate u_gate_held (
    .clk       (clk),
    .enable    (particle_valid_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_wxy      <= {wxy_product[2][31:16], wxy_product[1][31:16], wxy_product[0][31:16]};
    held_wz       <= particle_wz_q;
    held_low_even <= particle_iz_q[0];
    held_xhi      <= particle_xhi_q;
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
      start_q <= particle_valid_q;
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
      .load            (particle_valid_q),
      .particle_mass   (particle_mass_q),
      .particle_iy     (particle_iy_q),
      .particle_wz     (particle_wz_q[15:0]),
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
      busy <= particle_valid_q | clear_valid_q | read_valid_q | write_valid_q | start_q
            | (|bank_busy) | lanes_busy | return_valid_q | select_valid_q;
  end

endmodule
