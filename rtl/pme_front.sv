// ============================================================================
// pme_front.sv : front end, particle weights and gradient unit
// ============================================================================
module pme_front
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Control from the top
  input  logic [1:0]   ctl_mode,
  input  logic         ctl_start,
  input  logic [4:0]   ctl_shift,
  input  logic         force_credit,

  // Particles in
  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [127:0] particle_data,

  // Potential in
  input  logic         potential_valid,
  output logic         potential_ready,
  input  logic [63:0]  potential_data,

  // Particle to the broadcast
  output logic         pt_valid,
  output logic [31:0]  pt_mass,
  output logic [15:0]  pt_tag,
  output logic [3:0]   pt_ix,
  output logic [47:0]  pt_wx,
  output logic [3:0]   pt_iy,
  output logic [47:0]  pt_wy,
  output logic [4:0]   pt_iz,
  output logic [47:0]  pt_wz,

  // Force write
  output logic         fw_valid,
  output logic [3:0]   fw_x,
  output logic [3:0]   fw_y,
  output logic [3:0]   fw_zp,
  output logic [125:0] fw_data,

  // Events and status
  output logic         ev_particle,
  output logic         ev_clipped,
  output logic         ev_outside,
  output logic         grad_done,
  output logic         busy
);

  // ==========================================================================
  // Control inputs
  // ==========================================================================
  logic [1:0] mode_q;
  logic       start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q  <= MODE_NONE;
      start_q <= 1'b0;
    end else begin
      mode_q  <= ctl_mode;
      start_q <= ctl_start;
    end
  end

  // ==========================================================================
  // Particle path and gradient unit
  // ==========================================================================
  logic particle_work;
  logic gradient_work;

  pme_front_particle u_particle (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctl_mode       (ctl_mode),
    .force_credit   (force_credit),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .pt_valid       (pt_valid),
    .pt_mass        (pt_mass),
    .pt_tag         (pt_tag),
    .pt_ix          (pt_ix),
    .pt_wx          (pt_wx),
    .pt_iy          (pt_iy),
    .pt_wy          (pt_wy),
    .pt_iz          (pt_iz),
    .pt_wz          (pt_wz),
    .ev_particle    (ev_particle),
    .ev_clipped     (ev_clipped),
    .ev_outside     (ev_outside),
    .work           (particle_work)
  );

  pme_front_gradient u_gradient (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mode            (mode_q),
    .start           (start_q),
    .ctl_shift       (ctl_shift),
    .potential_valid (potential_valid),
    .potential_ready (potential_ready),
    .potential_data  (potential_data),
    .fw_valid        (fw_valid),
    .fw_x            (fw_x),
    .fw_y            (fw_y),
    .fw_zp           (fw_zp),
    .fw_data         (fw_data),
    .grad_done       (grad_done),
    .work            (gradient_work)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= particle_work | gradient_work;
    end
  end

  assign busy = busy_q;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
