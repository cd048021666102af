// ============================================================================
// pme_top_particle_pins.sv : particle register at the west pins
// ============================================================================
module pme_top_particle_pins (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West pins
  input  logic         particle_valid,
  input  logic         particle_ready,
  input  logic [127:0] particle_data,

  // To the front end
  output logic         held_valid,
  output logic [127:0] held_data,

  // To the drain and quiet logic
  output logic         active
);

  // ==========================================================================
  // Taken flag
  // ==========================================================================
  logic taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= particle_valid & particle_ready;
    end
  end

  // ==========================================================================
  // Data register
  // ==========================================================================
  // There is a single entry and no stall. The front end takes the particle
  // in the next cycle whatever its phase, and it never raises particle_ready
  // in two cycles in a row, so the register is never overwritten while full.
  logic data_clk;

  pme_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (particle_ready),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= particle_data;
  end

  assign held_valid = taken_q;
  assign active     = taken_q;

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

  transfer_held : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    particle_valid && particle_ready |=> held_valid && held_data == $past(particle_data)
  );

  held_after_transfer : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    held_valid |-> $past(particle_valid && particle_ready)
  );
`endif

endmodule
