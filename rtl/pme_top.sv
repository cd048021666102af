// ============================================================================
// pme_top.sv : Sussexite-PME engine top level
// ============================================================================
module pme_top
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Test
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,

  // West: particles in
  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [127:0] particle_data,

  // West: forces out
  output logic         force_valid,
  input  logic         force_ready,
  output logic [95:0]  force_data,
  output logic [15:0]  force_tag,

  // North: solver link
  output logic         density_valid,
  input  logic         density_ready,
  output logic [63:0]  density_data,
  input  logic         potential_valid,
  output logic         potential_ready,
  input  logic [63:0]  potential_data,

  // South: register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Eight entries cover the credit loop of 8 cycles through a slice read
  // latency of 4, so one beat per cycle flows while density_ready stays high.
  localparam int DENSITY_FIFO_DEPTH = 8;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic       rst_n_sync;
  logic       rst_n_core;

  pme_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_sync)
  );

  // One register takes the reset decision for every level. rst_n_sync
  // falls at once with rst_n and reaches no other register's data input,
  // so the top, the front end and the slices enter reset on the same edge
  // wherever in the cycle rst_n falls, and leave it on the same edge.
  always_ff @(posedge clk) begin
    rst_n_core <= rst_n_sync;
  end

  // The handshake and register outputs are forced to 0 by the internal
  // reset itself, from the edge that asserts it, since their registers
  // clear through their synchronous reset only one edge later.
  logic        front_particle_ready;
  logic        front_potential_ready;
  logic        fifo_force_valid;
  logic        fifo_density_valid;
  logic        control_reg_ack;
  logic [31:0] control_reg_rdata;

  assign particle_ready  = front_particle_ready  & rst_n_core;
  assign potential_ready = front_potential_ready & rst_n_core;
  assign force_valid     = fifo_force_valid      & rst_n_core;
  assign density_valid   = fifo_density_valid    & rst_n_core;
  assign reg_ack         = control_reg_ack       & rst_n_core;
  assign reg_rdata       = control_reg_rdata     & {32{rst_n_core}};

  // ==========================================================================
  // Partition wiring
  // ==========================================================================
  logic [1:0]   ctl_mode;
  logic         ctl_start;
  logic [4:0]   ctl_shift;
  logic         ctl_gather;
  logic         force_credit;

  logic         pt_valid;
  logic [31:0]  pt_mass;
  logic [15:0]  pt_tag;
  logic [3:0]   pt_ix;
  logic [47:0]  pt_wx;
  logic [3:0]   pt_iy;
  logic [47:0]  pt_wy;
  logic [4:0]   pt_iz;
  logic [47:0]  pt_wz;

  logic         fw_valid;
  logic [3:0]   fw_x;
  logic [3:0]   fw_y;
  logic [3:0]   fw_zp;
  logic [125:0] fw_data;

  logic         ev_particle;
  logic         ev_clipped;
  logic         ev_outside;
  logic         grad_done;
  logic         front_busy;

  logic [3:0]   bc_valid;
  logic [31:0]  bc_mass;
  logic [7:0]   bc_xhi;
  logic [63:0]  bc_wx;
  logic [3:0]   bc_iy;
  logic [47:0]  bc_wy;
  logic [4:0]   bc_iz;
  logic [47:0]  bc_wz;

  logic         clr_valid;
  logic [7:0]   clr_addr;
  logic [3:0]   dr_valid;
  logic [1:0]   dr_bank;
  logic [7:0]   dr_addr;
  logic [3:0]   dr_rvalid;
  logic [63:0]  dr_rdata [4];

  logic [3:0]   slice_fw_valid;
  logic [1:0]   slice_fw_bank;
  logic [7:0]   slice_fw_addr;
  logic [125:0] slice_fw_data;

  logic [3:0]   part_valid;
  logic [95:0]  part_force [4];
  logic [3:0]   slice_busy;

  // ==========================================================================
  // Register port and phase control
  // ==========================================================================
  logic         start_clear;
  logic         start_density;
  logic         clear_issued;
  logic         density_pop;
  logic         density_credit;
  logic         return_active;
  logic         density_word_valid;
  logic [63:0]  density_word;
  logic         pipeline_active;

  assign pipeline_active = pt_valid
                         | fw_valid
                         | (|bc_valid)
                         | (|slice_fw_valid)
                         | clr_valid
                         | (|dr_valid)
                         | (|dr_rvalid)
                         | density_word_valid
                         | return_active;

  pme_top_control u_control (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (control_reg_ack),
    .reg_rdata        (control_reg_rdata),
    .ctl_mode         (ctl_mode),
    .ctl_start        (ctl_start),
    .ctl_shift        (ctl_shift),
    .ctl_gather       (ctl_gather),
    .start_clear      (start_clear),
    .start_density    (start_density),
    .ev_particle      (ev_particle),
    .ev_clipped       (ev_clipped),
    .ev_outside       (ev_outside),
    .grad_done        (grad_done),
    .clear_issued     (clear_issued),
    .density_pop      (density_pop),
    .partition_busy   ({front_busy, slice_busy}),
    .pipeline_active  (pipeline_active)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================
  pme_front u_front (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .ctl_mode        (ctl_mode),
    .ctl_start       (ctl_start),
    .ctl_shift       (ctl_shift),
    .force_credit    (force_credit),
    .particle_valid  (particle_valid),
    .particle_ready  (front_particle_ready),
    .particle_data   (particle_data),
    .potential_valid (potential_valid),
    .potential_ready (front_potential_ready),
    .potential_data  (potential_data),
    .pt_valid        (pt_valid),
    .pt_mass         (pt_mass),
    .pt_tag          (pt_tag),
    .pt_ix           (pt_ix),
    .pt_wx           (pt_wx),
    .pt_iy           (pt_iy),
    .pt_wy           (pt_wy),
    .pt_iz           (pt_iz),
    .pt_wz           (pt_wz),
    .fw_valid        (fw_valid),
    .fw_x            (fw_x),
    .fw_y            (fw_y),
    .fw_zp           (fw_zp),
    .fw_data         (fw_data),
    .ev_particle     (ev_particle),
    .ev_clipped      (ev_clipped),
    .ev_outside      (ev_outside),
    .grad_done       (grad_done),
    .busy            (front_busy)
  );

  // ==========================================================================
  // Broadcast and force-write distribution
  // ==========================================================================
  pme_top_broadcast u_broadcast (
    .clk      (clk),
    .rst_n    (rst_n_core),
    .scan_en  (scan_en),
    .pt_valid (pt_valid),
    .pt_mass  (pt_mass),
    .pt_ix    (pt_ix),
    .pt_wx    (pt_wx),
    .pt_iy    (pt_iy),
    .pt_wy    (pt_wy),
    .pt_iz    (pt_iz),
    .pt_wz    (pt_wz),
    .bc_valid (bc_valid),
    .bc_mass  (bc_mass),
    .bc_xhi   (bc_xhi),
    .bc_wx    (bc_wx),
    .bc_iy    (bc_iy),
    .bc_wy    (bc_wy),
    .bc_iz    (bc_iz),
    .bc_wz    (bc_wz)
  );

  pme_top_force_write u_force_write (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .fw_valid       (fw_valid),
    .fw_x           (fw_x),
    .fw_y           (fw_y),
    .fw_zp          (fw_zp),
    .fw_data        (fw_data),
    .slice_fw_valid (slice_fw_valid),
    .slice_fw_bank  (slice_fw_bank),
    .slice_fw_addr  (slice_fw_addr),
    .slice_fw_data  (slice_fw_data)
  );

  // ==========================================================================
  // Clear and density read sequencers
  // ==========================================================================
  pme_top_sequencer #(
    .DENSITY_CREDITS (DENSITY_FIFO_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .start_clear      (start_clear),
    .start_density    (start_density),
    .credit_return    (density_credit),
    .clr_valid        (clr_valid),
    .clr_addr         (clr_addr),
    .dr_valid         (dr_valid),
    .dr_bank          (dr_bank),
    .dr_addr          (dr_addr),
    .clear_issued     (clear_issued)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  pme_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .ctl_gather (ctl_gather),
    .bc_valid   (bc_valid[0]),
    .bc_mass    (bc_mass),
    .bc_xhi     (bc_xhi[1:0]),
    .bc_wx      (bc_wx[15:0]),
    .bc_iy      (bc_iy),
    .bc_wy      (bc_wy),
    .bc_iz      (bc_iz),
    .bc_wz      (bc_wz),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr),
    .dr_valid   (dr_valid[0]),
    .dr_bank    (dr_bank),
    .dr_addr    (dr_addr),
    .dr_rvalid  (dr_rvalid[0]),
    .dr_rdata   (dr_rdata[0]),
    .fw_valid   (slice_fw_valid[0]),
    .fw_bank    (slice_fw_bank),
    .fw_addr    (slice_fw_addr),
    .fw_data    (slice_fw_data),
    .part_valid (part_valid[0]),
    .part_force (part_force[0]),
    .busy       (slice_busy[0])
  );

  pme_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .ctl_gather (ctl_gather),
    .bc_valid   (bc_valid[1]),
    .bc_mass    (bc_mass),
    .bc_xhi     (bc_xhi[3:2]),
    .bc_wx      (bc_wx[31:16]),
    .bc_iy      (bc_iy),
    .bc_wy      (bc_wy),
    .bc_iz      (bc_iz),
    .bc_wz      (bc_wz),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr),
    .dr_valid   (dr_valid[1]),
    .dr_bank    (dr_bank),
    .dr_addr    (dr_addr),
    .dr_rvalid  (dr_rvalid[1]),
    .dr_rdata   (dr_rdata[1]),
    .fw_valid   (slice_fw_valid[1]),
    .fw_bank    (slice_fw_bank),
    .fw_addr    (slice_fw_addr),
    .fw_data    (slice_fw_data),
    .part_valid (part_valid[1]),
    .part_force (part_force[1]),
    .busy       (slice_busy[1])
  );

  pme_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .ctl_gather (ctl_gather),
    .bc_valid   (bc_valid[2]),
    .bc_mass    (bc_mass),
    .bc_xhi     (bc_xhi[5:4]),
    .bc_wx      (bc_wx[47:32]),
    .bc_iy      (bc_iy),
    .bc_wy      (bc_wy),
    .bc_iz      (bc_iz),
    .bc_wz      (bc_wz),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr),
    .dr_valid   (dr_valid[2]),
    .dr_bank    (dr_bank),
    .dr_addr    (dr_addr),
    .dr_rvalid  (dr_rvalid[2]),
    .dr_rdata   (dr_rdata[2]),
    .fw_valid   (slice_fw_valid[2]),
    .fw_bank    (slice_fw_bank),
    .fw_addr    (slice_fw_addr),
    .fw_data    (slice_fw_data),
    .part_valid (part_valid[2]),
    .part_force (part_force[2]),
    .busy       (slice_busy[2])
  );

  pme_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .ctl_gather (ctl_gather),
    .bc_valid   (bc_valid[3]),
    .bc_mass    (bc_mass),
    .bc_xhi     (bc_xhi[7:6]),
    .bc_wx      (bc_wx[63:48]),
    .bc_iy      (bc_iy),
    .bc_wy      (bc_wy),
    .bc_iz      (bc_iz),
    .bc_wz      (bc_wz),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr),
    .dr_valid   (dr_valid[3]),
    .dr_bank    (dr_bank),
    .dr_addr    (dr_addr),
    .dr_rvalid  (dr_rvalid[3]),
    .dr_rdata   (dr_rdata[3]),
    .fw_valid   (slice_fw_valid[3]),
    .fw_bank    (slice_fw_bank),
    .fw_addr    (slice_fw_addr),
    .fw_data    (slice_fw_data),
    .part_valid (part_valid[3]),
    .part_force (part_force[3]),
    .busy       (slice_busy[3])
  );

  // Own chains are stitched at scan insertion
  assign scan_out[21:20] = 2'b00;

  // ==========================================================================
  // Density output
  // ==========================================================================
  pme_top_density_mux u_density_mux (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .dr_rvalid          (dr_rvalid),
    .dr_rdata           (dr_rdata),
    .density_word_valid (density_word_valid),
    .density_word       (density_word)
  );

  assign density_pop = density_valid & density_ready;

  pme_top_out_fifo #(
    .WIDTH (64),
    .DEPTH (DENSITY_FIFO_DEPTH)
  ) u_density_fifo (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en),
    .push      (density_word_valid),
    .push_data (density_word),
    .out_valid (fifo_density_valid),
    .out_data  (density_data),
    .out_ready (density_ready),
    .popped    (density_credit)
  );

  // ==========================================================================
  // Gather return and force output
  // ==========================================================================
  logic        sum_valid;
  logic [95:0] sum_force;
  logic [15:0] sum_tag;

  pme_top_return u_return (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .tag_push   (pt_valid & ctl_gather),
    .tag_in     (pt_tag),
    .part_valid (part_valid),
    .part_force (part_force),
    .sum_valid  (sum_valid),
    .sum_force  (sum_force),
    .sum_tag    (sum_tag),
    .active     (return_active)
  );

  pme_top_out_fifo #(
    .WIDTH (112),
    .DEPTH (FORCE_FIFO_DEPTH)
  ) u_force_fifo (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en),
    .push      (sum_valid),
    .push_data ({sum_tag, sum_force}),
    .out_valid (fifo_force_valid),
    .out_data  ({force_tag, force_data}),
    .out_ready (force_ready),
    .popped    (force_credit)
  );

endmodule
