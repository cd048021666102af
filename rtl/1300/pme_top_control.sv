// ============================================================================
// pme_top_control.sv : register port, phase control and event counters
// ============================================================================
module pme_top_control
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Front end and slice control
  output logic [1:0]   ctl_mode,
  output logic         ctl_start,
  output logic [4:0]   ctl_shift,
  output logic         ctl_gather,
  output logic         start_clear,
  output logic         start_density,

  // Events and completion
  input  logic         ev_particle,
  input  logic         ev_clipped,
  input  logic         ev_outside,
  input  logic         grad_done,
  input  logic         clear_issued,
  input  logic         density_pop,
  input  logic [4:0]   partition_busy,
  input  logic         pipeline_active
);

  // A phase that stops by itself or drains ends only after this many cycles
  // without activity. Partition busy may rise up to 3 cycles after a command
  // at its port and is registered once more here.
  localparam int QUIET_CYCLES = 4;

  logic        take;
  logic        write_control;
  logic        write_status;
  logic        write_shift;
  logic [2:0]  command;

  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic [2:0]  phase_kept;
  logic [2:0]  phase_written;
  logic        stopping;
  logic        stopping_next;
  logic        stopping_kept;
  logic        stopping_written;
  logic        start;
  logic        start_written;
  logic        error_written;
  logic        started;
  logic        error;
  logic        error_next;
  logic [4:0]  shift;
  logic [2:0]  quiet;

  logic        phase_end;
  logic [11:0] beats_out;
  logic        last_beat;
  logic        draining;
  logic        particle_phase;

  logic        ev_particle_q;
  logic        ev_clipped_q;
  logic        ev_outside_q;
  logic        grad_done_q;
  logic        clear_issued_q;
  logic [4:0]  partition_busy_q;
  logic        pipeline_active_q;
  logic        activity;

  logic        counter_clear;
  logic        counter_enable;
  logic        counter_clk;
  logic [31:0] particles;
  logic [31:0] clipped;
  logic [31:0] outside;

  logic        write_shift_q;
  logic [4:0]  shift_data_q;

  logic [31:0] read_value;
  logic        read_enable;
  logic [31:0] read_word;
  logic        read_taken;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  assign take          = reg_req & ~reg_ack;
  assign write_control = take & reg_we & (reg_addr == REG_CONTROL);
  assign write_status  = take & reg_we & (reg_addr == REG_STATUS);
  assign write_shift   = take & reg_we & (reg_addr == REG_SHIFT);
  assign command       = reg_wdata[2:0];

  assign particle_phase = (phase == PHASE_DEPOSIT) | (phase == PHASE_GATHER);
  assign draining       = stopping & particle_phase;

  // --------------------------------------------------------------------------
  // Inputs from the partitions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_particle_q     <= 1'b0;
      ev_clipped_q      <= 1'b0;
      ev_outside_q      <= 1'b0;
      grad_done_q       <= 1'b0;
      clear_issued_q    <= 1'b0;
      partition_busy_q  <= '0;
      pipeline_active_q <= 1'b0;
    end else begin
      ev_particle_q     <= ev_particle;
      ev_clipped_q      <= ev_clipped;
      ev_outside_q      <= ev_outside;
      grad_done_q       <= grad_done;
      clear_issued_q    <= clear_issued;
      partition_busy_q  <= partition_busy;
      pipeline_active_q <= pipeline_active;
    end
  end

  assign activity = pipeline_active_q | (|partition_busy_q) | (ctl_mode != MODE_NONE);

  // --------------------------------------------------------------------------
  // Quiet counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (!stopping || activity) begin
      quiet <= '0;
    end else if (quiet != 3'(QUIET_CYCLES)) begin
      quiet <= quiet + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Density beat count
  // --------------------------------------------------------------------------
  // DENSITY_OUT ends at the edge that transfers the last beat, so the pop from
  // the port reaches the phase register without a register stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_out <= '0;
    end else if (started) begin
      beats_out <= '0;
    end else if (density_pop) begin
      beats_out <= beats_out + 12'd1;
    end
  end

  assign last_beat = density_pop & (beats_out == 12'hfff) & (phase == PHASE_DENSITY_OUT);

  assign phase_end = (stopping && (quiet == 3'(QUIET_CYCLES))) || last_beat;

  // --------------------------------------------------------------------------
  // Phase state
  // --------------------------------------------------------------------------
  // The front end sees the new mode one cycle after the command is taken, so
  // that it refuses a particle offered right after the acknowledge.
  //
  // The address decode arrives late from the port, so the next state is
  // formed twice from registers and write data alone, once as kept and once
  // as written by a CONTROL write, and write_control only selects.
  always_comb begin
    phase_kept    = phase;
    stopping_kept = stopping;

    if (phase_end) begin
      phase_kept    = PHASE_IDLE;
      stopping_kept = 1'b0;
    end else if ((phase == PHASE_CLEAR) && clear_issued_q) begin
      stopping_kept = 1'b1;
    end else if ((phase == PHASE_POTENTIAL_IN) && grad_done_q) begin
      stopping_kept = 1'b1;
    end
  end

  always_comb begin
    phase_written    = phase_kept;
    stopping_written = stopping_kept;
    start_written    = 1'b0;
    error_written    = error;

    if (command == PHASE_IDLE) begin
      if (particle_phase && !phase_end) begin
        stopping_written = 1'b1;
      end
    end else if ((phase == PHASE_IDLE) && (command <= PHASE_GATHER)) begin
      phase_written = command;
      start_written = 1'b1;
    end else begin
      error_written = 1'b1;
    end
  end

  assign phase_next    = write_control ? phase_written : phase_kept;
  assign stopping_next = write_control ? stopping_written : stopping_kept;
  assign start         = write_control & start_written;
  assign error_next    = write_control ? error_written : (error & ~(write_status & reg_wdata[4]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= PHASE_IDLE;
      stopping <= 1'b0;
      started  <= 1'b0;
      error    <= 1'b0;
    end else begin
      phase    <= phase_next;
      stopping <= stopping_next;
      started  <= start;
      error    <= error_next;
    end
  end

  // A SHIFT write lands in a register at the port and reaches SHIFT one edge
  // later. The next request is taken two edges after it at the earliest, so
  // neither a read nor a POTENTIAL_IN start can see the old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_shift_q <= 1'b0;
    end else begin
      write_shift_q <= write_shift;
    end
  end

  always_ff @(posedge clk) begin
    shift_data_q <= reg_wdata[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (write_shift_q) begin
      shift <= shift_data_q;
    end
  end

  function automatic logic [1:0] mode_of(input logic [2:0] phase_value, input logic stopping_value);
    if (stopping_value) begin
      return MODE_NONE;
    end
    case (phase_value)
      PHASE_DEPOSIT:      return MODE_DEPOSIT;
      PHASE_GATHER:       return MODE_GATHER;
      PHASE_POTENTIAL_IN: return MODE_POTENTIAL;
      default:            return MODE_NONE;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_mode      <= MODE_NONE;
      ctl_start     <= 1'b0;
      ctl_shift     <= '0;
      ctl_gather    <= 1'b0;
      start_clear   <= 1'b0;
      start_density <= 1'b0;
    end else begin
      ctl_start     <= start;
      start_clear   <= started & (phase == PHASE_CLEAR);
      start_density <= started & (phase == PHASE_DENSITY_OUT);
      ctl_gather    <= (phase == PHASE_GATHER);

      // ctl_shift follows SHIFT outside POTENTIAL_IN, so a pass holds the
      // value of its start edge without decoding the command.
      if (phase != PHASE_POTENTIAL_IN) begin
        ctl_shift <= shift;
      end

      ctl_mode <= write_control ? mode_of(phase_written, stopping_written)
                                : mode_of(phase_kept, stopping_kept);
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // The clear is registered from the command, so it is high in the same
  // cycle as started & particle_phase without the phase decode behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_control & start_written & ((command == PHASE_DEPOSIT) | (command == PHASE_GATHER));
    end
  end

  assign counter_enable = counter_clear | ev_particle_q | ev_clipped_q | ev_outside_q;

  pme_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // Each counter holds at all ones, and the clear wins over an event in the
  // same cycle. A bit toggles when the event counts and every bit below it
  // is 1.
  function automatic logic [31:0] saturating_step(input logic [31:0] count, input logic event_bit);
    logic [31:0] lower_ones;
    logic        counts;

    for (int i = 0; i < 32; i++) begin
      lower_ones[i] = &(count | ~((32'd1 << i) - 32'd1));
    end

    counts = event_bit & ~(&count);
    return count ^ (lower_ones & {32{counts}});
  endfunction

  always_ff @(posedge counter_clk) begin
    if (!rst_n || counter_clear) begin
      particles <= '0;
      clipped   <= '0;
      outside   <= '0;
    end else begin
      particles <= saturating_step(particles, ev_particle_q);
      clipped   <= saturating_step(clipped, ev_clipped_q);
      outside   <= saturating_step(outside, ev_outside_q);
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------
  // The word is chosen by the low three address bits alone. The rest of the
  // address, the direction and the take form one enable beside that select.
  always_comb begin
    case (reg_addr[2:0])
      REG_STATUS[2:0]:    read_value = {27'd0, error, draining, phase};
      REG_SHIFT[2:0]:     read_value = {27'd0, shift};
      REG_PARTICLES[2:0]: read_value = particles;
      REG_CLIPPED[2:0]:   read_value = clipped;
      REG_OUTSIDE[2:0]:   read_value = outside;
      default:            read_value = '0;
    endcase
  end

  assign read_enable = rst_n & take & ~reg_we & (reg_addr[7:3] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= take;
    end
  end

  // The word and the read are registered apart and joined at the port. As
  // one register, its enable and select shared their last gates, and the
  // hold padding of the short select paths then lay on the long path of
  // the address decode as well.
  always_ff @(posedge clk) begin
    read_word  <= read_value;
    read_taken <= read_enable;
  end

  assign reg_rdata = read_word & {32{read_taken}};

endmodule
