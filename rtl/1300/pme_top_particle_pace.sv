// ============================================================================
// pme_top_particle_pace.sv : front-end acceptance slots, two cycles ahead
// ============================================================================
module pme_top_particle_pace
  import pme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] ctl_mode,
  input  logic       force_credit,
  input  logic       register_write,

  // Front-end particle port
  input  logic       front_valid,
  input  logic       front_ready,

  output logic       admit
);

  // These registers follow the front end's acceptance state (gap, credits and
  // the registered outcome) from the same inputs, so that the west pins offer
  // ready exactly one cycle before each ready pulse of the front end. A
  // particle taken at the pins is then taken by the front end in the next
  // cycle and never waits in the buffer.
  localparam int CREDIT_BITS = $clog2(FORCE_FIFO_DEPTH + 1);
  localparam int GAP_LONGEST = (GATHER_INTERVAL > DEPOSIT_INTERVAL) ? GATHER_INTERVAL - 3 : DEPOSIT_INTERVAL - 3;
  localparam int GAP_BITS    = $clog2(GAP_LONGEST + 1);

  logic                   taken_q;
  logic                   credit_q;
  logic                   gather_q;
  logic [GAP_BITS-1:0]    gap_q;
  logic [CREDIT_BITS-1:0] credits_q;

  logic                   open_mode;
  logic                   gather_mode;
  logic [CREDIT_BITS-1:0] credits_now;
  logic                   ready_soon;
  logic                   taken_soon;
  logic                   gather_soon;
  logic [GAP_BITS-1:0]    gap_soon;
  logic [CREDIT_BITS-1:0] credits_soon;

  assign open_mode   = (ctl_mode == MODE_DEPOSIT) | (ctl_mode == MODE_GATHER);
  assign gather_mode = (ctl_mode == MODE_GATHER);

  // --------------------------------------------------------------------------
  // Front-end state of the next cycle
  // --------------------------------------------------------------------------
  assign credits_now = credits_q - CREDIT_BITS'(taken_q & gather_q) + CREDIT_BITS'(credit_q);
  assign ready_soon  = open_mode & ~front_ready & ~taken_q & (gap_q == '0) &
                       (~gather_mode | (credits_now != '0));
  assign taken_soon  = front_valid & front_ready;
  assign gather_soon = ready_soon ? gather_mode : gather_q;

  always_comb begin
    if (taken_q) begin
      gap_soon = gather_q ? GAP_BITS'(GATHER_INTERVAL - 3) : GAP_BITS'(DEPOSIT_INTERVAL - 3);
    end else if (gap_q != '0) begin
      gap_soon = gap_q - 1'b1;
    end else begin
      gap_soon = '0;
    end
  end

  assign credits_soon = credits_now - CREDIT_BITS'(taken_soon & gather_soon) + CREDIT_BITS'(force_credit);

  // --------------------------------------------------------------------------
  // Ready pulse one cycle later
  // --------------------------------------------------------------------------
  // Any register write taken now may close the phase at this edge, so the
  // slot is given up. The front end would drop its ready a cycle later and
  // leave the particle in the buffer.
  assign admit = open_mode & ~register_write & ~ready_soon & ~taken_soon & (gap_soon == '0) &
                 (~gather_mode | (credits_soon != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q   <= 1'b0;
      credit_q  <= 1'b0;
      gather_q  <= 1'b0;
      gap_q     <= '0;
      credits_q <= CREDIT_BITS'(FORCE_FIFO_DEPTH);
    end else begin
      taken_q   <= taken_soon;
      credit_q  <= force_credit;
      gather_q  <= gather_soon;
      gap_q     <= gap_soon;
      credits_q <= credits_now;
    end
  end

endmodule
