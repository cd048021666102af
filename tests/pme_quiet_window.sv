// ============================================================================
// pme_quiet_window.sv : nothing in flight after the quiet window
// ============================================================================
// The checker is bound to pme_top because the signals that it reads lie
// inside the top. Sign-off's benches see the top at its ports alone, and its
// mutant runs take a netlist without these names, so the checker is compiled
// only by the project's own quiet-window runs.
module pme_quiet_window_check (
  input  logic       clk,
  input  logic       rst_n,

  // Phase control
  input  logic       phase_end,
  input  logic       last_beat,
  input  logic       phase_start,

  // Transfers in flight
  input  logic       particle_held,
  input  logic       pt_valid,
  input  logic       fw_valid,
  input  logic       broadcast_active,
  input  logic [3:0] bc_valid,
  input  logic [3:0] slice_fw_valid,
  input  logic       clr_valid,
  input  logic [3:0] dr_valid,
  input  logic [3:0] dr_rvalid,
  input  logic       density_word_valid,
  input  logic       return_active,
  input  logic [3:0] part_valid,
  input  logic [3:0] slice_busy,
  input  logic       front_busy
);

  // ==========================================================================
  // Window state
  // ==========================================================================
  // A phase that ends by its quiet window leaves the engine empty, and it
  // stays empty until the next command starts a phase. DENSITY_OUT ends at
  // its last beat and is left out.
  logic        after_window;
  logic [13:0] in_flight;

  assign in_flight = {particle_held, pt_valid, fw_valid, broadcast_active, |bc_valid, |slice_fw_valid,
                      clr_valid, |dr_valid, |dr_rvalid, density_word_valid, return_active, |part_valid,
                      |slice_busy, front_busy};

  always_ff @(posedge clk) begin
    if (!rst_n || phase_start)
      after_window <= 1'b0;
    else if (phase_end && !last_beat)
      after_window <= 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  quiet_window_end : assert property (
    @(posedge clk) disable iff (!rst_n)
    phase_end && !last_beat |-> in_flight == '0
  ) else $error("quiet window: %b in flight (pin, front out, force write, broadcast, bc_valid, slice force write, clear, density read, density return, density word, return path, partial force, slice busy, front busy) when the phase ends",
                $sampled(in_flight));

  empty_after_window : assert property (
    @(posedge clk) disable iff (!rst_n)
    after_window && !phase_start |-> in_flight == '0
  ) else $error("quiet window: %b in flight after the phase ended", $sampled(in_flight));

endmodule

bind pme_top pme_quiet_window_check u_quiet_window_check (
  .clk                (clk),
  .rst_n              (rst_n_core),
  .phase_end          (u_control.phase_end),
  .last_beat          (u_control.last_beat),
  .phase_start        (u_control.start),
  .particle_held      (particle_held),
  .pt_valid           (pt_valid),
  .fw_valid           (fw_valid),
  .broadcast_active   (broadcast_active),
  .bc_valid           (bc_valid),
  .slice_fw_valid     (slice_fw_valid),
  .clr_valid          (clr_valid),
  .dr_valid           (dr_valid),
  .dr_rvalid          (dr_rvalid),
  .density_word_valid (density_word_valid),
  .return_active      (return_active),
  .part_valid         (part_valid),
  .slice_busy         (slice_busy),
  .front_busy         (front_busy)
);
