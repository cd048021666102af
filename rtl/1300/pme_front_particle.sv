// ============================================================================
// pme_front_particle.sv : particle intake, cell index and TSC weights
// ============================================================================
module pme_front_particle
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   ctl_mode,
  input  logic         force_credit,

  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [127:0] particle_data,

  output logic         pt_valid,
  output logic [31:0]  pt_mass,
  output logic [15:0]  pt_tag,
  output logic [3:0]   pt_ix,
  output logic [47:0]  pt_wx,
  output logic [3:0]   pt_iy,
  output logic [47:0]  pt_wy,
  output logic [4:0]   pt_iz,
  output logic [47:0]  pt_wz,

  output logic         ev_particle,
  output logic         ev_clipped,
  output logic         ev_outside,

  output logic         work
);

  localparam int AXES        = 3;
  localparam int CREDIT_BITS = $clog2(FORCE_FIFO_DEPTH + 1);
  localparam int GAP_LONGEST = (GATHER_INTERVAL > DEPOSIT_INTERVAL) ? GATHER_INTERVAL - 3 : DEPOSIT_INTERVAL - 3;
  localparam int GAP_BITS    = $clog2(GAP_LONGEST + 1);

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  // The top registers the particle at its pins, so particle_valid here marks
  // a transfer made at the port in the cycle before. Ready is raised for
  // single cycles because the outcome of a ready cycle is seen only then.
  // ctl_mode is decoded straight into the ready flop, the one port that
  // passes logic before its flop. A registered copy would keep ready high for
  // a second cycle after the top closes the phase, and a particle offered
  // right after the CONTROL acknowledge would still be taken. The mode only
  // selects among terms formed from registers, so that it meets two gates.
  logic                   ready_q;
  logic                   ready_last_q;
  logic                   gather_q;
  logic                   credit_q;
  logic [GAP_BITS-1:0]    gap_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic                   taken;
  logic                   open_slot;
  logic                   credit_left;
  logic                   ready_next;
  logic                   gather_next;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic [CREDIT_BITS-1:0] credits_next;

  // The transfer flag comes from the top late in the cycle, so the credit
  // count is formed for both outcomes and the flag only selects.
  assign taken        = particle_valid;
  assign credits_kept = credits_q + CREDIT_BITS'(credit_q);
  assign credits_used = credits_q - CREDIT_BITS'(gather_q) + CREDIT_BITS'(credit_q);
  assign credits_next = taken ? credits_used : credits_kept;
  assign credit_left  = taken ? (credits_used != '0) : (credits_kept != '0);
  assign open_slot    = !ready_q & !taken & (gap_q == '0);

  always_comb begin
    case (ctl_mode)
      MODE_DEPOSIT: begin
        ready_next  = open_slot;
        gather_next = gather_q & !open_slot;
      end
      MODE_GATHER: begin
        ready_next  = open_slot & credit_left;
        gather_next = gather_q | (open_slot & credit_left);
      end
      default: begin
        ready_next  = 1'b0;
        gather_next = gather_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      ready_last_q <= 1'b0;
      gather_q     <= 1'b0;
      credit_q     <= 1'b0;
      gap_q        <= '0;
      credits_q    <= CREDIT_BITS'(FORCE_FIFO_DEPTH);
    end else begin
      ready_q      <= ready_next;
      ready_last_q <= ready_q;
      gather_q     <= gather_next;
      credit_q     <= force_credit;
      credits_q    <= credits_next;

      // Spacing counts from the cycle after the transfer is seen
      if (taken) begin
        gap_q <= gather_q ? GAP_BITS'(GATHER_INTERVAL - 3) : GAP_BITS'(DEPOSIT_INTERVAL - 3);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 1'b1;
      end
    end
  end

  assign particle_ready = ready_q;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The pin register can only hold a particle in the cycle after a ready
  // cycle, so that cycle opens the gate and the transfer flag only marks the
  // word as valid. A particle there is taken whatever the phase has become.
  logic        input_clk;
  logic        loaded_q;
  logic [23:0] position_q [AXES];
  logic [31:0] payload_q;

  pme_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready_last_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int a = 0; a < AXES; a++) begin
      position_q[a] <= particle_data[32*a+8 +: 24];
    end
    payload_q <= particle_data[127:96];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= taken;
    end
  end

  // ==========================================================================
  // Index check and partial squares of the fraction
  // ==========================================================================
  logic [7:0]  index      [AXES];
  logic [15:0] fraction   [AXES];
  logic [15:0] high_high  [AXES];
  logic [15:0] high_low   [AXES];
  logic [15:0] low_low    [AXES];
  logic [2:0]  below_face;
  logic [2:0]  above_face;
  logic [2:0]  beyond;
  logic        outside;
  logic        clipped;

  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      index[a]     = position_q[a][23:16];
      fraction[a]  = position_q[a][15:0];
      high_high[a] = fraction[a][15:8] * fraction[a][15:8];
      high_low[a]  = fraction[a][15:8] * fraction[a][7:0];
      low_low[a]   = fraction[a][7:0] * fraction[a][7:0];
    end

    below_face[0] = (index[0] == 8'd0);
    below_face[1] = (index[1] == 8'd0);
    below_face[2] = (index[2] == 8'd0);
    above_face[0] = (index[0] == 8'(TILE_X - 1));
    above_face[1] = (index[1] == 8'(TILE_Y - 1));
    above_face[2] = (index[2] == 8'(TILE_Z - 1));
    beyond[0]     = (index[0] >= 8'(TILE_X));
    beyond[1]     = (index[1] >= 8'(TILE_Y));
    beyond[2]     = (index[2] >= 8'(TILE_Z));

    outside = |beyond;
    clipped = !outside & ((|below_face) | (|above_face));
  end

  logic        weight_clk;
  logic        weight_valid_q;
  logic [15:0] fraction_q   [AXES];
  logic [14:0] high_high_q  [AXES];
  logic [15:0] high_low_q   [AXES];
  logic [15:9] low_low_q    [AXES];
  logic [2:0]  kill_minus_q;
  logic [2:0]  kill_plus_q;
  logic        outside_q;
  logic [3:0]  ix_q;
  logic [3:0]  iy_q;
  logic [4:0]  iz_q;
  logic [31:0] payload_weight_q;

  pme_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (loaded_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int a = 0; a < AXES; a++) begin
      fraction_q[a]  <= fraction[a];
      high_high_q[a] <= {high_high[a][15:2], high_high[a][0]};
      high_low_q[a]  <= high_low[a];
      low_low_q[a]   <= low_low[a][15:9];
    end
    kill_minus_q     <= below_face | {3{outside}};
    kill_plus_q      <= above_face | {3{outside}};
    outside_q        <= outside;
    ix_q             <= index[0][3:0];
    iy_q             <= index[1][3:0];
    iz_q             <= index[2][4:0];
    payload_weight_q <= payload_q;
  end

  // Events
  logic ev_particle_q;
  logic ev_clipped_q;
  logic ev_outside_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      ev_particle_q  <= 1'b0;
      ev_clipped_q   <= 1'b0;
      ev_outside_q   <= 1'b0;
    end else begin
      weight_valid_q <= loaded_q;
      ev_particle_q  <= loaded_q;
      ev_clipped_q   <= loaded_q & clipped;
      ev_outside_q   <= loaded_q & outside;
    end
  end

  assign ev_particle = ev_particle_q;
  assign ev_clipped  = ev_clipped_q;
  assign ev_outside  = ev_outside_q;

  // ==========================================================================
  // Weights and output register
  // ==========================================================================
  // The square is summed from 8-bit halves. Bits below 9 cannot carry into
  // bit 17, so the low partial keeps only its upper seven bits, and bit 1 of
  // a square is always zero, so it is not stored.
  // With g = 65536 - F, g*g >> 17 equals 32768 - F + (F*F >> 17) exactly,
  // so one square per axis gives all three weights. The minus weight is
  // summed with the square in one adder, as (32768 - F) * 2^17 passes the
  // shift unchanged. The plus weight is at most 32767, so its top bit is
  // tied low.
  logic [31:9] square [AXES];
  logic [14:0] plus   [AXES];
  logic [16:0] minus  [AXES];
  logic [16:0] centre [AXES];
  logic [46:0] weight [AXES];

  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      square[a] = {high_high_q[a][14:1], 1'b0, high_high_q[a][0], 7'd0} +
                  {7'd0, high_low_q[a]} + {16'd0, low_low_q[a]};
      plus[a]   = square[a][31:17];
      minus[a]  = 17'(({17'd32768 - {1'b0, fraction_q[a]}, 8'd0} +
                       {1'b0, high_high_q[a][14:1], 1'b0, high_high_q[a][0], 7'd0} +
                       {9'd0, high_low_q[a]} +
                       {18'd0, low_low_q[a]}) >> 8);
      centre[a] = 17'd32768 + {1'b0, fraction_q[a]} - {1'b0, plus[a], 1'b0};
      weight[a] = {kill_plus_q[a]  ? 15'd0 : plus[a],
                   outside_q       ? 16'd0 : centre[a][15:0],
                   kill_minus_q[a] ? 16'd0 : minus[a][15:0]};
    end
  end

  logic        output_clk;
  logic        pt_valid_q;
  logic [31:0] pt_payload_q;
  logic [3:0]  pt_ix_q;
  logic [3:0]  pt_iy_q;
  logic [4:0]  pt_iz_q;
  logic [46:0] pt_weight_q [AXES];

  pme_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (weight_valid_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pt_payload_q <= payload_weight_q;
    pt_ix_q      <= ix_q;
    pt_iy_q      <= iy_q;
    pt_iz_q      <= iz_q;
    for (int a = 0; a < AXES; a++) begin
      pt_weight_q[a] <= weight[a];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_valid_q <= 1'b0;
    end else begin
      pt_valid_q <= weight_valid_q;
    end
  end

  // The tag is the low half of the mass field, so both leave one register
  assign pt_valid = pt_valid_q;
  assign pt_mass  = pt_payload_q;
  assign pt_tag   = pt_payload_q[15:0];
  assign pt_ix    = pt_ix_q;
  assign pt_iy    = pt_iy_q;
  assign pt_iz    = pt_iz_q;
  assign pt_wx    = {1'b0, pt_weight_q[0]};
  assign pt_wy    = {1'b0, pt_weight_q[1]};
  assign pt_wz    = {1'b0, pt_weight_q[2]};

  // ==========================================================================
  // Activity
  // ==========================================================================
  // True when a particle can be inside in the next cycle
  assign work = ready_q | taken | loaded_q | weight_valid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // A random start can pulse the synchronized reset for a few cycles before
  // the real reset arrives, so the checks start only after a reset of at
  // least 8 cycles, half the specified minimum.
  logic       reset_seen;
  logic [3:0] reset_cycles;

  initial begin
    reset_seen   = 1'b0;
    reset_cycles = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  ready_single : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    ready_q |=> !ready_q
  );

  held_after_ready : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    particle_valid |-> ready_last_q
  );

  held_particle_taken : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    particle_valid |=>
      loaded_q && payload_q == $past(particle_data[127:96]) &&
      position_q[0] == $past(particle_data[31:8]) &&
      position_q[1] == $past(particle_data[63:40]) &&
      position_q[2] == $past(particle_data[95:72])
  );
`endif

endmodule
