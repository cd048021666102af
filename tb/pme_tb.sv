// ============================================================================
// pme_tb.sv : self-checking testbench of the PME engine
// ============================================================================
`timescale 1ns/1ps

module pme_tb;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int BEATS            = 4096;
  localparam int MAX_STEPS        = 64;
  localparam int MAX_PARTICLES    = 2048;
  localparam int DENSITY_BLOCKS   = 4;
  localparam int POTENTIAL_BLOCKS = 2;
  localparam int MAX_CYCLES       = 400000;
  localparam int WAIT_LIMIT       = 20000;
  localparam int REPORT_LIMIT     = 30;
  localparam int RESET_CYCLES     = 16;

  // Gathered force of a uniform field of 1000, with 8 fraction bits, and the
  // most that the truncation of the weight products and terms can remove
  localparam int SCALE_FULL       = 256000;
  localparam int SCALE_TRUNCATION = 128;

  localparam logic [7:0] ADDR_CONTROL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_SHIFT     = 8'h02;
  localparam logic [7:0] ADDR_PARTICLES = 8'h03;
  localparam logic [7:0] ADDR_CLIPPED   = 8'h04;
  localparam logic [7:0] ADDR_OUTSIDE   = 8'h05;

  localparam logic [2:0] CMD_IDLE         = 3'd0;
  localparam logic [2:0] CMD_CLEAR        = 3'd1;
  localparam logic [2:0] CMD_DEPOSIT      = 3'd2;
  localparam logic [2:0] CMD_DENSITY_OUT  = 3'd3;
  localparam logic [2:0] CMD_POTENTIAL_IN = 3'd4;
  localparam logic [2:0] CMD_GATHER       = 3'd5;

  localparam logic [31:0] STATUS_DRAINING = 32'h08;
  localparam logic [31:0] STATUS_ERROR    = 32'h10;

  // Script word: [63:56] step, [55:40] count, [39:24] first particle or
  // block, [23:16] pacing, [4:0] shift; a register check holds the address
  // in [47:40] and the value in [31:0].
  localparam int STEP_END          = 0;
  localparam int STEP_CLEAR        = 1;
  localparam int STEP_DEPOSIT      = 2;
  localparam int STEP_DENSITY_OUT  = 3;
  localparam int STEP_POTENTIAL_IN = 4;
  localparam int STEP_GATHER       = 5;
  localparam int STEP_CHECK        = 6;

  localparam int PACE_HELD    = 0;
  localparam int PACE_STEPPED = 1;
  localparam int PACE_RANDOM  = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  real          period_ns = 0.833;
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;

  logic         scan_en = 1'b0;
  logic [21:0]  scan_in = '0;
  logic [21:0]  scan_out;

  logic         particle_valid = 1'b0;
  logic         particle_ready;
  logic [127:0] particle_data = '0;

  logic         force_valid;
  logic         force_ready = 1'b1;
  logic [95:0]  force_data;
  logic [15:0]  force_tag;

  logic         density_valid;
  logic         density_ready = 1'b1;
  logic [63:0]  density_data;
  logic         potential_valid = 1'b0;
  logic         potential_ready;
  logic [63:0]  potential_data = '0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  pme_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .particle_valid  (particle_valid),
    .particle_ready  (particle_ready),
    .particle_data   (particle_data),
    .force_valid     (force_valid),
    .force_ready     (force_ready),
    .force_data      (force_data),
    .force_tag       (force_tag),
    .density_valid   (density_valid),
    .density_ready   (density_ready),
    .density_data    (density_data),
    .potential_valid (potential_valid),
    .potential_ready (potential_ready),
    .potential_data  (potential_data),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  string        test_name = "workload";
  int           seed = 1;

  logic [63:0]  script    [MAX_STEPS];
  logic [127:0] particles [MAX_PARTICLES];
  logic [111:0] forces    [MAX_PARTICLES];
  logic [63:0]  density   [DENSITY_BLOCKS * BEATS];
  logic [63:0]  potential [POTENTIAL_BLOCKS * BEATS];

  task automatic load_cases(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    foreach (script[i]) script[i] = '0;
    $readmemh({prefix, "_script.hex"}, script);
    $readmemh({prefix, "_particles.hex"}, particles);
    $readmemh({prefix, "_forces.hex"}, forces);
    $readmemh({prefix, "_density.hex"}, density);
    $readmemh({prefix, "_potential.hex"}, potential);
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int  errors = 0;
  int  checked = 0;
  bit  finished = 1'b0;
  int  cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    checked++;
    if (seen !== wanted)
      fail($sformatf("%s: seen %h, expected %h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("checked items %0d, mismatches %0d, cycles %0d", checked, errors, cycle);
    if (checked == 0)
      fail("nothing was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Every component within the truncation bound below the full scale
  function automatic void check_scale(input int index);
    int component;
    scale_results++;
    for (int c = 0; c < 3; c++) begin
      component = int'($signed(force_data[32*c +: 32]));
      checked++;
      if (component > SCALE_FULL || component < SCALE_FULL - SCALE_TRUNCATION)
        fail($sformatf("force of particle %0d, component %0d: %0d, outside %0d to %0d", index, c, component,
                       SCALE_FULL - SCALE_TRUNCATION, SCALE_FULL));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bench state shared with the monitors
  // --------------------------------------------------------------------------
  bit          loose = 1'b0;
  bit          particles_allowed = 1'b0;
  bit          gathering = 1'b0;
  bit          potential_allowed = 1'b0;
  bit          density_active = 1'b0;
  int          density_block = 0;
  int          density_beat = 0;
  int          density_first_cycle = 0;
  int          density_last_cycle = 0;

  int          offered_index = 0;
  int          particle_accepts = 0;
  int          last_particle_accept = 0;
  int          accept_cycle [MAX_PARTICLES];
  int          gather_queue [$];
  int          forces_received = 0;
  int          latency_max = 0;
  int          potential_accepts = 0;
  int          last_potential_accept = 0;

  int          reg_acks = 0;
  int          reg_done = 0;
  int          last_ack_cycle = 0;

  int          fall_edges = 0;
  int          rise_edges = 0;
  bit          reset_seen = 1'b0;
  bit          potential_ready_last = 1'b0;
  bit          reg_taken_sure = 1'b0;
  bit          reg_taken_maybe = 1'b0;

  bit          scale_check = 1'b0;
  int          scale_results = 0;

  int          force_ready_mode = READY_HIGH;
  int          density_ready_mode = READY_HIGH;
  bit          chaos = 1'b0;

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, so every value read here is the one
  // that the rising edge takes.
  always @(posedge clk) begin
    bit quiet;
    bit settled;
    int index;

    cycle++;
    quiet = reset_seen && ((!rst_n && fall_edges >= 1) || (rst_n && rise_edges < 4));
    settled = reset_seen && rst_n && rise_edges >= 6;

    if (cycle > MAX_CYCLES) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // control outputs known once reset has acted
    if (reset_seen && !(!rst_n && fall_edges < 2)) begin
      if ($isunknown({particle_ready, potential_ready, force_valid, density_valid, reg_ack}))
        fail($sformatf("unknown control output: particle_ready %b potential_ready %b force_valid %b density_valid %b reg_ack %b",
                       particle_ready, potential_ready, force_valid, density_valid, reg_ack));
    end

    // ports refuse everything in reset
    if (quiet) begin
      checked++;
      if ({particle_ready, potential_ready, force_valid, density_valid, reg_ack} !== 5'b0)
        fail($sformatf("port active in reset: particle_ready %b potential_ready %b force_valid %b density_valid %b reg_ack %b",
                       particle_ready, potential_ready, force_valid, density_valid, reg_ack));
      gather_queue.delete();
      reg_taken_sure = 1'b0;
      reg_taken_maybe = 1'b0;
    end

    if (!quiet && reset_seen && !(!rst_n)) begin
      // register port protocol
      if (reg_ack === 1'b1) begin
        reg_acks++;
        if (!reg_taken_sure && !reg_taken_maybe)
          fail("reg_ack without a request taken in the cycle before");
      end else if (reg_taken_sure) begin
        fail("no reg_ack in the cycle after a request was taken");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h outside an ack cycle", reg_rdata));
      reg_taken_sure = reg_req && reg_ack !== 1'b1 && settled;
      reg_taken_maybe = reg_req && reg_ack !== 1'b1 && !settled;

      // particles
      if (particle_valid && particle_ready === 1'b1) begin
        particle_accepts++;
        last_particle_accept = cycle;
        if (!loose) begin
          if (!particles_allowed)
            fail($sformatf("particle %0d accepted outside an accepting phase", offered_index));
          accept_cycle[offered_index] = cycle;
          if (gathering)
            gather_queue.push_back(offered_index);
        end
      end

      // potential beats
      if (potential_ready === 1'b1 && potential_ready_last && !loose)
        fail("potential_ready high in two cycles in a row");
      if (potential_valid && potential_ready === 1'b1) begin
        potential_accepts++;
        last_potential_accept = cycle;
        if (!loose && !potential_allowed)
          fail("potential beat accepted outside POTENTIAL_IN");
      end

      // forces
      if (force_valid === 1'b1 && !loose) begin
        if (gather_queue.size() == 0) begin
          fail($sformatf("force_valid with no result outstanding (tag %h)", force_tag));
        end else if (force_ready) begin
          index = gather_queue.pop_front();
          expect_equal($sformatf("force of particle %0d {tag, z, y, x}", index), {force_tag, force_data}, forces[index]);
          if (scale_check)
            check_scale(index);
          forces_received++;
          if (cycle - accept_cycle[index] > latency_max)
            latency_max = cycle - accept_cycle[index];
        end
      end

      // density beats
      if (density_valid === 1'b1 && !loose) begin
        if (!density_active || density_beat >= BEATS) begin
          fail("density_valid outside DENSITY_OUT");
        end else if (density_ready) begin
          expect_equal($sformatf("density beat %0d", density_beat), density_data,
                       density[density_block * BEATS + density_beat]);
          if (density_beat == 0)
            density_first_cycle = cycle;
          density_last_cycle = cycle;
          density_beat++;
        end
      end
    end
    potential_ready_last = (potential_ready === 1'b1);

    if (rst_n) begin
      rise_edges++;
      fall_edges = 0;
    end else begin
      fall_edges++;
      rise_edges = 0;
      if (fall_edges >= 2)
        reset_seen = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ready drivers and chaos traffic
  // --------------------------------------------------------------------------
  int force_stall = 0;
  int density_stall = 0;

  function automatic bit random_ready(inout int stall);
    int draw;
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    draw = $urandom_range(99);
    if (draw < 4) begin
      stall = $urandom_range(60, 10);
      return 1'b0;
    end
    return draw >= 35;
  endfunction

  always @(negedge clk) begin
    if (force_ready_mode == READY_HIGH)
      force_ready = 1'b1;
    else if (force_ready_mode == READY_RANDOM)
      force_ready = random_ready(force_stall);
    if (density_ready_mode == READY_HIGH)
      density_ready = 1'b1;
    else if (density_ready_mode == READY_RANDOM)
      density_ready = random_ready(density_stall);
    if (chaos) begin
      particle_valid = $urandom_range(3) != 0;
      particle_data = {$urandom, $urandom, $urandom, $urandom};
      potential_valid = $urandom_range(1);
      potential_data = {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  // Every task starts and ends at a falling edge. A task called right after
  // another keeps reg_req high, so the two requests run back to back.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no reg_ack for address %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    last_ack_cycle = cycle;
    reg_done++;
    @(negedge clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, $urandom, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal($sformatf("register %h", address), data, wanted);
  endtask

  task automatic wait_idle(input bit error_wanted);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > WAIT_LIMIT / 2) begin
        fail($sformatf("phase never ended, STATUS %h", status));
        finish_run();
      end
    end while (status[2:0] != CMD_IDLE || status[3]);
    expect_equal("STATUS at the end of a phase", status, error_wanted ? STATUS_ERROR : 32'h0);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Stream drivers
  // --------------------------------------------------------------------------
  int rate_first = 0;
  int rate_last = 0;

  function automatic int pace_gap(input int pacing, input int step);
    case (pacing)
      PACE_STEPPED: return 3 + step % 4;
      PACE_RANDOM:  return ($urandom_range(3) == 0) ? $urandom_range(12) : 0;
      default:      return 0;
    endcase
  endfunction

  task automatic wait_particle(input int target);
    int waited;
    waited = 0;
    while (particle_accepts < target) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("particle %0d never accepted", offered_index));
        finish_run();
      end
    end
  endtask

  // A particle held since before the phase start may already be taken, so
  // acceptances are counted from a base sampled before the start command.
  task automatic send_particles(input int first, input int count, input int pacing, input int base);
    for (int p = first; p < first + count; p++) begin
      offered_index = p;
      particle_data = particles[p];
      particle_valid = 1'b1;
      wait_particle(base + p - first + 1);
      if (p == first)
        rate_first = last_particle_accept;
      rate_last = last_particle_accept;
      particle_valid = 1'b0;
      particle_data = {$urandom, $urandom, $urandom, $urandom};
      idle_cycles(pace_gap(pacing, p - first));
    end
  endtask

  task automatic send_potential(input int block, input int pacing);
    int waited;
    for (int n = 0; n < BEATS; n++) begin
      potential_data = potential[block * BEATS + n];
      potential_valid = 1'b1;
      waited = 0;
      while (potential_accepts <= n) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("potential beat %0d never accepted", n));
          finish_run();
        end
      end
      if (n == 0)
        rate_first = last_potential_accept;
      rate_last = last_potential_accept;
      potential_valid = 1'b0;
      potential_data = {$urandom, $urandom};
      idle_cycles(pace_gap(pacing, n));
    end
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  bit   clear_written = 1'b0;
  real  deposit_rate = 0.0;
  real  gather_rate = 0.0;
  int   gather_interval_total = 0;
  int   gather_rate_n = 0;
  int   gather_latency = 0;
  real  potential_rate = 0.0;
  real  density_rate = 0.0;
  bit   measuring = 1'b0;

  // Streams that the phase must refuse are kept offered with random data.
  bit offer_refused = 1'b1;

  task automatic offer_particle();
    if (offer_refused) begin
      offered_index = 0;
      particle_data = {$urandom, $urandom, $urandom, $urandom};
      particle_valid = 1'b1;
    end
  endtask

  task automatic offer_potential();
    if (offer_refused) begin
      potential_data = {$urandom, $urandom};
      potential_valid = 1'b1;
    end
  endtask

  task automatic withdraw_offers();
    if (offer_refused) begin
      particle_valid = 1'b0;
      potential_valid = 1'b0;
    end
  endtask

  task automatic run_clear();
    if (!clear_written)
      reg_write(ADDR_CONTROL, 32'(CMD_CLEAR));
    clear_written = 1'b0;
    offer_particle();
    offer_potential();
    wait_idle(1'b0);
    withdraw_offers();
  endtask

  // A refused particle is held during the drain to show that none is taken.
  task automatic drain_with_offer();
    offered_index = 0;
    particle_data = {$urandom, $urandom, $urandom, $urandom};
    particle_valid = 1'b1;
    wait_idle(1'b0);
    particle_valid = 1'b0;
  endtask

  task automatic run_deposit(input int first, input int count, input int pacing);
    int base;
    base = particle_accepts;
    gathering = 1'b0;
    particles_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_DEPOSIT));
    offer_potential();
    send_particles(first, count, pacing, base);
    particles_allowed = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    drain_with_offer();
    withdraw_offers();
    if (measuring && pacing == PACE_HELD && count > 1) begin
      deposit_rate = real'(rate_last - rate_first) / real'(count - 1);
      checked++;
      if (rate_last - rate_first > 4 * (count - 1))
        fail($sformatf("deposit rate %.3f cycles per particle, more than 4", deposit_rate));
    end
  endtask

  task automatic run_gather(input int first, input int count, input int pacing);
    int waited;
    int received;
    int base;
    received = forces_received;
    latency_max = 0;
    base = particle_accepts;
    gathering = 1'b1;
    particles_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_GATHER));
    offer_potential();
    send_particles(first, count, pacing, base);
    particles_allowed = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    drain_with_offer();
    withdraw_offers();
    waited = 0;
    while (forces_received < received + count) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d forces returned", forces_received - received, count));
        finish_run();
      end
    end
    idle_cycles(8);
    expect_equal("results outstanding after GATHER", gather_queue.size(), 0);
    gathering = 1'b0;
    if (measuring && pacing == PACE_HELD && count > 1) begin
      gather_interval_total = rate_last - rate_first;
      gather_rate_n = count - 1;
      gather_rate = real'(rate_last - rate_first) / real'(count - 1);
      gather_latency = latency_max;
      checked++;
      if (rate_last - rate_first > 3 * (count - 1) && rate_last - rate_first != 6 * (count - 1))
        fail($sformatf("gather rate %.3f cycles per particle, neither 3 or less nor 6", gather_rate));
      checked++;
      if (latency_max > 25)
        fail($sformatf("gather latency %0d cycles, more than 25", latency_max));
    end
  endtask

  task automatic run_density_out(input int block);
    int waited;
    density_block = block;
    density_beat = 0;
    density_active = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_DENSITY_OUT));
    offer_particle();
    offer_potential();
    waited = 0;
    while (density_beat < BEATS) begin
      @(negedge clk);
      waited++;
      if (waited > 8 * WAIT_LIMIT) begin
        fail($sformatf("DENSITY_OUT stopped after %0d beats", density_beat));
        finish_run();
      end
    end
    wait_idle(1'b0);
    withdraw_offers();
    density_active = 1'b0;
    if (measuring) begin
      density_rate = real'(density_last_cycle - density_first_cycle) / real'(BEATS - 1);
      checked++;
      if (density_last_cycle - density_first_cycle != BEATS - 1)
        fail($sformatf("density rate %.3f cycles per beat, expected 1", density_rate));
    end
  endtask

  task automatic run_potential_in(input int block, input int shift, input int pacing);
    reg_write(ADDR_SHIFT, 32'(shift));
    reg_expect(ADDR_SHIFT, 32'(shift));
    potential_accepts = 0;
    potential_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_POTENTIAL_IN));

    // SHIFT is taken at the start, so a later write must not reach the forces
    reg_write(ADDR_SHIFT, 32'(~shift & 31));
    offer_particle();
    send_potential(block, pacing);
    potential_allowed = 1'b0;

    // a 4097th beat stays offered until the phase ends
    potential_valid = 1'b1;
    wait_idle(1'b0);
    potential_valid = 1'b0;
    withdraw_offers();
    expect_equal("potential beats taken", potential_accepts, BEATS);
    reg_expect(ADDR_SHIFT, 32'(~shift & 31));
    if (measuring && pacing == PACE_HELD) begin
      potential_rate = real'(rate_last - rate_first) / real'(BEATS - 1);
      checked++;
      if (rate_last - rate_first > 2 * (BEATS - 1))
        fail($sformatf("potential rate %.3f cycles per beat, more than 2", potential_rate));
    end
  endtask

  task automatic run_script();
    logic [63:0] step;
    for (int s = 0; s < MAX_STEPS; s++) begin
      step = script[s];
      case (int'(step[63:56]))
        STEP_END:          return;
        STEP_CLEAR:        run_clear();
        STEP_DEPOSIT:      run_deposit(int'(step[39:24]), int'(step[55:40]), int'(step[23:16]));
        STEP_DENSITY_OUT:  run_density_out(int'(step[39:24]));
        STEP_POTENTIAL_IN: run_potential_in(int'(step[39:24]), int'(step[4:0]), int'(step[23:16]));
        STEP_GATHER:       run_gather(int'(step[39:24]), int'(step[55:40]), int'(step[23:16]));
        STEP_CHECK:        reg_expect(step[47:40], step[31:0]);
        default: begin
          fail($sformatf("unknown script step %h", step));
          return;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  task automatic pulse_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic forget_traffic();
    density_active = 1'b0;
    potential_allowed = 1'b0;
    particles_allowed = 1'b0;
    gathering = 1'b0;
    gather_queue.delete();
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int lanes;
    run_script();

    // The lane count is read from the gather rate alone: 3 cycles or fewer
    // per particle means four lanes, exactly 6 means two (any other rate has
    // already failed in run_gather).
    lanes = (gather_interval_total <= 3 * gather_rate_n) ? 4 : 2;
    $display("FIGURE deposit_cycles_per_particle %.3f", deposit_rate);
    $display("FIGURE gather_cycles_per_particle %.3f", gather_rate);
    $display("FIGURE weighting_lanes %0d", lanes);
    $display("FIGURE gather_latency_cycles %0d", gather_latency);
    $display("FIGURE density_cycles_per_beat %.3f", density_rate);
    $display("FIGURE potential_cycles_per_beat %.3f", potential_rate);
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  function automatic logic [7:0] step_field(input int s, input int low);
    return script[s][low +: 8];
  endfunction

  // Reads STATUS back to back from a phase start and checks that the phase
  // stays until `earliest` cycles after the start and is over by `latest`.
  task automatic poll_phase_end(input logic [2:0] phase, input int start_cycle, input int earliest,
                                input int latest, input logic [31:0] flags);
    logic [31:0] status;
    int taken;
    bit ended;
    ended = 1'b0;
    do begin
      reg_read(ADDR_STATUS, status);
      taken = last_ack_cycle - 1;
      if (!ended && status == (32'(phase) | flags)) begin
        checked++;
      end else if (status == flags) begin
        if (!ended) begin
          checked++;
          if (taken - start_cycle < earliest)
            fail($sformatf("phase %0d over after %0d cycles, expected at least %0d", phase,
                           taken - start_cycle, earliest));
        end
        ended = 1'b1;
      end else begin
        fail($sformatf("STATUS %h taken %0d cycles after the start of phase %0d", status,
                       taken - start_cycle, phase));
      end
      if (taken - start_cycle > latest) begin
        fail($sformatf("phase %0d still on after %0d cycles", phase, taken - start_cycle));
        finish_run();
      end
    end while (!ended);
  endtask

  // The particle is offered in the cycle that requests IDLE. The front end
  // reads the mode from a register, so it may still take the particle in the
  // acknowledge cycle. A particle taken then must be finished before STATUS
  // shows the end of the drain, and none may be taken later.
  task automatic close_on_offer(input int index, input int offset);
    logic [31:0] status;
    int polls;
    gathering = 1'b1;
    particles_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_GATHER));
    idle_cycles(offset);
    offered_index = index;
    particle_data = particles[index];
    particle_valid = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    particles_allowed = 1'b0;

    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > WAIT_LIMIT / 2) begin
        fail($sformatf("GATHER never ended, STATUS %h", status));
        finish_run();
      end
    end while (status[2:0] == CMD_GATHER);
    expect_equal("STATUS after the drain", status, 0);
    expect_equal("results outstanding when GATHER has ended", gather_queue.size(), 0);
    particle_valid = 1'b0;
    particle_data = {$urandom, $urandom, $urandom, $urandom};
    idle_cycles(4);
    gathering = 1'b0;
  endtask

  task automatic test_regport();
    logic [31:0] data;
    int start;
    int previous;
    int first_ready;
    int s;

    // reset values and unmapped addresses
    reg_expect(ADDR_CONTROL, 0);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_SHIFT, 0);
    reg_expect(ADDR_PARTICLES, 0);
    reg_expect(ADDR_CLIPPED, 0);
    reg_expect(ADDR_OUTSIDE, 0);
    reg_expect(8'h06, 0);
    reg_expect(8'h07, 0);
    reg_expect(8'h10, 0);
    reg_expect(8'h81, 0);
    reg_expect(8'hff, 0);
    reg_write(8'h06, 32'hffffffff);
    reg_write(8'h82, 32'h0000001f);
    reg_write(8'h80, 32'h00000007);
    reg_write(8'hff, 32'hffffffff);
    reg_expect(ADDR_SHIFT, 0);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(8'h06, 0);

    // SHIFT holds five bits, counters are read only
    reg_write(ADDR_SHIFT, 32'h1f);
    reg_expect(ADDR_SHIFT, 32'h1f);
    reg_write(ADDR_SHIFT, 32'hffffffe5);
    reg_expect(ADDR_SHIFT, 32'h05);
    reg_write(ADDR_PARTICLES, 32'h12345678);
    reg_write(ADDR_CLIPPED, 32'h12345678);
    reg_write(ADDR_OUTSIDE, 32'h12345678);
    reg_expect(ADDR_PARTICLES, 0);
    reg_expect(ADDR_CLIPPED, 0);
    reg_expect(ADDR_OUTSIDE, 0);
    reg_expect(ADDR_CONTROL, 0);

    // invalid commands and the sticky error flag
    reg_write(ADDR_CONTROL, 6);
    reg_expect(ADDR_STATUS, STATUS_ERROR);
    reg_write(ADDR_STATUS, 32'hffffffef);
    reg_expect(ADDR_STATUS, STATUS_ERROR);
    reg_write(ADDR_STATUS, STATUS_ERROR);
    reg_expect(ADDR_STATUS, 0);
    reg_write(ADDR_CONTROL, 32'hfffffff7);
    reg_expect(ADDR_STATUS, STATUS_ERROR);
    reg_write(ADDR_CONTROL, 0);
    reg_expect(ADDR_STATUS, STATUS_ERROR);
    reg_write(ADDR_STATUS, 32'hffffffff);
    reg_expect(ADDR_STATUS, 0);

    // back to back, every request held across the ack of the one before
    previous = 0;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0)
        reg_write(ADDR_SHIFT, 32'(i));
      else if (i % 3 == 1)
        reg_expect(ADDR_SHIFT, 32'(i - 1));
      else
        reg_expect(8'h20 + 8'(i), 0);
      if (i > 0)
        expect_equal("cycles between back-to-back acks", last_ack_cycle - previous, 2);
      previous = last_ack_cycle;
    end
    idle_cycles(3);

    // CLEAR, polled from the start, then from one cycle later
    for (int offset = 0; offset < 2; offset++) begin
      reg_write(ADDR_CONTROL, 32'(CMD_CLEAR));
      start = last_ack_cycle - 1;
      idle_cycles(offset);
      if (offset == 0) begin
        reg_expect(ADDR_STATUS, 32'(CMD_CLEAR));
        reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
        reg_expect(ADDR_STATUS, 32'(CMD_CLEAR));
        reg_write(ADDR_CONTROL, 32'(CMD_DEPOSIT));
        reg_expect(ADDR_STATUS, 32'(CMD_CLEAR) | STATUS_ERROR);
        poll_phase_end(CMD_CLEAR, start, 257, 320, STATUS_ERROR);
        reg_write(ADDR_STATUS, STATUS_ERROR);
      end else begin
        poll_phase_end(CMD_CLEAR, start, 257, 320, 0);
      end
      reg_expect(ADDR_STATUS, 0);
    end

    // DEPOSIT, with a start command and an IDLE during the drain
    s = 1;
    offered_index = int'(script[s][39:24]);
    gathering = 1'b0;
    particles_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_DEPOSIT));
    send_particles(int'(script[s][39:24]), int'(script[s][55:40]), PACE_HELD, particle_accepts);
    particles_allowed = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    offered_index = 0;
    particle_data = {$urandom, $urandom, $urandom, $urandom};
    particle_valid = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_GATHER));
    reg_read(ADDR_STATUS, data);
    expect_equal("STATUS while draining", data, 32'(CMD_DEPOSIT) | STATUS_DRAINING | STATUS_ERROR);
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    wait_idle(1'b1);
    particle_valid = 1'b0;

    // At two lanes the last density update of a particle, the pending word
    // of an odd bank, is written 13 cycles after its acceptance. The drain
    // must still show in every STATUS read taken up to then.
    checked++;
    if (last_ack_cycle - 1 - last_particle_accept < 14)
      fail($sformatf("DEPOSIT drain over %0d cycles after the last acceptance, before its last update",
                     last_ack_cycle - 1 - last_particle_accept));
    reg_write(ADDR_STATUS, STATUS_ERROR);
    for (int c = 2; c < 5; c++)
      reg_expect(step_field(c, 40), script[c][31:0]);

    // DENSITY_OUT, an IDLE and a start command mid-phase, the STATUS read
    // taken in the cycle of the last beat and, second time, one cycle later
    for (int round = 0; round < 2; round++) begin
      density_block = 0;
      density_beat = 0;
      density_active = 1'b1;
      density_ready_mode = READY_MANUAL;
      density_ready = 1'b1;
      reg_write(ADDR_CONTROL, 32'(CMD_DENSITY_OUT));
      reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
      reg_expect(ADDR_STATUS, 32'(CMD_DENSITY_OUT));
      if (round == 0) begin
        reg_write(ADDR_CONTROL, 32'(CMD_POTENTIAL_IN));
        reg_expect(ADDR_STATUS, 32'(CMD_DENSITY_OUT) | STATUS_ERROR);
      end
      while (density_beat < BEATS - 1)
        @(negedge clk);
      density_ready = 1'b0;
      while (density_valid !== 1'b1) begin
        @(negedge clk);
      end
      idle_cycles(2);
      density_ready = 1'b1;
      if (round == 1) begin
        @(negedge clk);
        density_ready = 1'b0;
      end
      reg_read(ADDR_STATUS, data);
      expect_equal("density beats", density_beat, BEATS);
      expect_equal(round == 0 ? "STATUS taken with the last density beat" : "STATUS taken after the last density beat",
                   data[2:0], round == 0 ? CMD_DENSITY_OUT : CMD_IDLE);
      density_ready_mode = READY_HIGH;
      wait_idle(round == 0);
      density_active = 1'b0;
      reg_write(ADDR_STATUS, STATUS_ERROR);
    end

    // POTENTIAL_IN, with an IDLE mid-phase and the end polled
    reg_write(ADDR_SHIFT, 32'(script[6][4:0]));
    potential_accepts = 0;
    potential_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_POTENTIAL_IN));
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    reg_expect(ADDR_STATUS, 32'(CMD_POTENTIAL_IN));
    send_potential(0, PACE_HELD);
    potential_allowed = 1'b0;
    potential_valid = 1'b1;
    poll_phase_end(CMD_POTENTIAL_IN, last_potential_accept, 1, 1200, 0);
    potential_valid = 1'b0;
    reg_expect(ADDR_SHIFT, 32'(script[6][4:0]));

    // GATHER, with a start command during the drain
    s = 7;
    gathering = 1'b1;
    particles_allowed = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_GATHER));
    send_particles(int'(script[s][39:24]), int'(script[s][55:40]), PACE_HELD, particle_accepts);
    particles_allowed = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    reg_write(ADDR_CONTROL, 32'(CMD_DEPOSIT));
    reg_read(ADDR_STATUS, data);
    expect_equal("STATUS while draining a gather", data, 32'(CMD_GATHER) | STATUS_DRAINING | STATUS_ERROR);
    wait_idle(1'b1);
    idle_cycles(20);
    expect_equal("results outstanding after GATHER", gather_queue.size(), 0);
    gathering = 1'b0;
    for (int c = 8; c < 11; c++)
      reg_expect(step_field(c, 40), script[c][31:0]);
    reg_write(ADDR_STATUS, STATUS_ERROR);

    // GATHER closed while a particle is offered
    for (int offset = 0; offset < 4; offset++)
      close_on_offer(int'(script[7][39:24]), offset);

    // Intake opens the same number of cycles after the start command,
    // whatever cycle the command is written in
    first_ready = 0;
    for (int offset = 0; offset < 4; offset++) begin
      idle_cycles(offset);
      reg_write(ADDR_CONTROL, 32'(offset % 2 ? CMD_GATHER : CMD_DEPOSIT));
      while (particle_ready !== 1'b1)
        @(negedge clk);
      if (offset == 0)
        first_ready = cycle - last_ack_cycle;
      expect_equal("cycles from the start command to particle_ready", cycle - last_ack_cycle, first_ready);
      reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
      wait_idle(1'b0);
    end

    // one ack per request over the run
    idle_cycles(4);
    expect_equal("acks against requests", reg_acks, reg_done);
  endtask

  // --------------------------------------------------------------------------
  // Reset in every phase
  // --------------------------------------------------------------------------
  task automatic test_reset();
    logic [2:0] phases [5] = '{CMD_CLEAR, CMD_DEPOSIT, CMD_DENSITY_OUT, CMD_POTENTIAL_IN, CMD_GATHER};
    int deposit_first;
    logic [31:0] data;

    deposit_first = int'(script[1][39:24]);
    for (int round = 0; round <= 5; round++) begin
      reg_write(ADDR_SHIFT, 32'h15);
      loose = 1'b1;
      reg_write(ADDR_CONTROL, 32'(round < 5 ? phases[round] : CMD_GATHER));
      reg_write(ADDR_CONTROL, 32'h7);
      chaos = 1'b1;
      force_ready_mode = READY_RANDOM;
      density_ready_mode = READY_RANDOM;
      idle_cycles($urandom_range(200, 20));
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = ADDR_STATUS;
      pulse_reset();
      particle_accepts = 0;

      // offers in the first cycle after reset
      chaos = 1'b0;
      loose = 1'b0;
      forget_traffic();
      force_ready_mode = READY_HIGH;
      density_ready_mode = READY_HIGH;
      offered_index = deposit_first;
      particle_data = particles[deposit_first];
      particle_valid = 1'b1;
      potential_data = potential[0];
      potential_valid = 1'b1;
      potential_accepts = 0;
      if (round < 5) begin
        reg_read(ADDR_STATUS, data);
        expect_equal("STATUS read offered right after reset", data, 0);
        reg_expect(ADDR_PARTICLES, 0);
        reg_expect(ADDR_CLIPPED, 0);
        reg_expect(ADDR_OUTSIDE, 0);
        reg_expect(ADDR_SHIFT, 0);
        idle_cycles(20);
        particle_valid = 1'b0;
        potential_valid = 1'b0;
        expect_equal("particles taken in IDLE after reset", particle_accepts, 0);
      end else begin
        clear_written = 1'b1;
        offer_refused = 1'b0;
        reg_write(ADDR_CONTROL, 32'(CMD_CLEAR));
      end
      particle_accepts = 0;
    end
    run_script();
  endtask

  // --------------------------------------------------------------------------
  // Scale of the gathered force
  // --------------------------------------------------------------------------
  task automatic test_force_scale();
    scale_check = 1'b1;
    run_script();
    scale_check = 1'b0;
    $display("force scale checked on %0d results", scale_results);
    checked++;
    if (scale_results == 0)
      fail("no gather result reached the scale check");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    $display("run %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
    load_cases(test_name);
    if (test_name == "backpressure" || test_name == "random") begin
      force_ready_mode = READY_RANDOM;
      density_ready_mode = READY_RANDOM;
    end
    measuring = (test_name == "workload" || test_name == "faces" || test_name == "cluster");

    // rst_n falls at the first falling edge so that the synchronizer sees an
    // edge, as it would at power-up
    @(negedge clk);
    pulse_reset();
    idle_cycles(8);

    case (test_name)
      "workload":     test_workload();
      "regport":      test_regport();
      "reset":        test_reset();
      "force_scale":  test_force_scale();
      "faces", "cluster", "backpressure", "random": run_script();
      default:        fail({"unknown test ", test_name});
    endcase

    idle_cycles(10);
    expect_equal("acks against requests", reg_acks, reg_done);
    finish_run();
  end

endmodule
