// ============================================================================
// pme_grade_tb.sv : directed cases of the 1.3 GHz grade at its ports
// ============================================================================
`timescale 1ns/1ps

module pme_grade_tb;
  import pme_grade_model::*;

  // --------------------------------------------------------------------------
  // Limits and codes
  // --------------------------------------------------------------------------
  localparam int MAX_CYCLES    = 200000;
  localparam int WAIT_LIMIT    = 2000;
  localparam int DRAIN_LIMIT   = 80;
  localparam int REPORT_LIMIT  = 30;
  localparam int RESET_CYCLES  = 16;
  localparam int FIFO_ENTRIES  = 10;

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

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  real          period_ns = 0.769;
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
  // Results
  // --------------------------------------------------------------------------
  string test_name = "";
  int    seed = 1;
  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;
  bit    finished = 1'b0;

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

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  logic [31:0]  density_model   [CELLS];
  logic [31:0]  potential_model [CELLS];
  int           force_model     [3][CELLS];
  logic [111:0] results_due     [$];

  logic [2:0]   intake_phase = CMD_IDLE;
  bit           intake_open = 1'b0;
  bit           idle_requested = 1'b0;
  int           particles_taken = 0;
  int           clipped_taken = 0;
  int           outside_taken = 0;
  int           results_taken = 0;
  int           density_beat = 0;
  bit           density_expected = 1'b0;
  int           potential_beats = 0;

  // Every addition is non-negative, so saturating each one keeps the sum
  // independent of the order
  task automatic deposit(input logic [127:0] record);
    stencil_t particle;
    longint   total;
    int       index;
    particle = stencil(record);
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        for (int c = 0; c < 3; c++) begin
          index = stencil_cell(particle, a, b, c);
          total = longint'(density_model[index]) + deposit_term(particle, a, b, c);
          density_model[index] = (total > 64'hffffffff) ? 32'hffffffff : total[31:0];
        end
  endtask

  // Result as {tag, Fz, Fy, Fx}, each a 32-bit signed sum
  function automatic logic [111:0] gather(input logic [127:0] record);
    stencil_t particle;
    longint   weight;
    longint   sum [3];
    int       index;
    particle = stencil(record);
    sum = '{0, 0, 0};
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        for (int c = 0; c < 3; c++) begin
          index = stencil_cell(particle, a, b, c);
          weight = cell_weight(particle, a, b, c);
          for (int k = 0; k < 3; k++)
            sum[k] += (longint'(force_model[k][index]) * weight) >>> 8;
        end
    return {particle.tag, sum[2][31:0], sum[1][31:0], sum[0][31:0]};
  endfunction

  // A neighbour beyond a face is replaced by the cell itself
  task automatic gradient(input int shift);
    int limit [3];
    int here [3];
    int lower [3];
    int upper [3];
    limit = '{TILE_X, TILE_Y, TILE_Z};
    for (int index = 0; index < CELLS; index++) begin
      here = '{index / (TILE_Y * TILE_Z), (index / TILE_Z) % TILE_Y, index % TILE_Z};
      for (int k = 0; k < 3; k++) begin
        lower = here;
        upper = here;
        if (here[k] > 0)
          lower[k] = here[k] - 1;
        if (here[k] < limit[k] - 1)
          upper[k] = here[k] + 1;
        force_model[k][index] = difference(potential_model[cell_index(lower[0], lower[1], lower[2])],
                                           potential_model[cell_index(upper[0], upper[1], upper[2])], shift);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, so every value read here is the one
  // that the rising edge takes.
  // Edges counted as `cycle`, each the edge that ends the cycle in which the
  // port showed the value
  int last_ready_edge = 0;
  int last_take_edge = 0;

  always @(posedge clk) begin
    stencil_t     particle;
    logic [111:0] wanted;

    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    if (particle_ready === 1'b1)
      last_ready_edge = cycle;
    if (reg_req && reg_ack !== 1'b1)
      last_take_edge = cycle;

    if (rst_n) begin
      // particles, allowed up to the acknowledge cycle of an IDLE write
      if (particle_valid && particle_ready === 1'b1) begin
        particle = stencil(particle_data);
        particles_taken++;
        clipped_taken += int'(particle.clipped);
        outside_taken += int'(particle.outside);
        if (!intake_open)
          fail($sformatf("particle %h taken outside an open phase", particle_data));
        else if (intake_phase == CMD_DEPOSIT)
          deposit(particle_data);
        else
          results_due.push_back(gather(particle_data));
      end
      if (reg_ack === 1'b1 && idle_requested) begin
        intake_open = 1'b0;
        idle_requested = 1'b0;
      end

      // results in order of acceptance
      if (force_valid === 1'b1 && force_ready) begin
        results_taken++;
        if (results_due.size() == 0) begin
          fail($sformatf("result with tag %h and none outstanding", force_tag));
        end else begin
          wanted = results_due.pop_front();
          expect_equal($sformatf("result %0d {tag, z, y, x}", results_taken), {force_tag, force_data}, wanted);
        end
      end

      // density beats
      if (density_valid === 1'b1 && density_ready) begin
        if (!density_expected || density_beat >= BEATS) begin
          fail("density beat outside DENSITY_OUT");
        end else begin
          expect_equal($sformatf("density beat %0d", density_beat), density_data,
                       {density_model[beat_cell(density_beat, 1)], density_model[beat_cell(density_beat, 0)]});
          density_beat++;
        end
      end

      if (potential_valid && potential_ready === 1'b1)
        potential_beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  // Every task starts and ends at a falling edge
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

  task automatic reg_expect(input string what, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(what, data, wanted);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Polls STATUS until the phase is over, and fails if that takes longer
  // than `limit` cycles
  task automatic wait_idle(input string what, input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("%s: phase not over after %0d cycles, STATUS %h", what, cycle - start, status));
        finish_run();
      end
    end while (status[3:0] != {1'b0, CMD_IDLE});
    expect_equal({what, ", STATUS at the end"}, status, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  task automatic pulse_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(8);
  endtask

  task automatic run_clear();
    reg_write(ADDR_CONTROL, 32'(CMD_CLEAR));
    wait_idle("CLEAR", 400);
    for (int index = 0; index < CELLS; index++)
      density_model[index] = '0;
  endtask

  task automatic run_density_out(input string what);
    int waited;
    density_beat = 0;
    density_expected = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_DENSITY_OUT));
    waited = 0;
    while (density_beat < BEATS) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * BEATS) begin
        fail($sformatf("%s: DENSITY_OUT stopped after %0d beats", what, density_beat));
        finish_run();
      end
    end
    wait_idle({what, ", DENSITY_OUT"}, 40);
    density_expected = 1'b0;
  endtask

  // Potential of each cell, a fixed scramble within +-2^22, so that with a
  // shift of 2 some differences still saturate at 21 bits
  function automatic logic [31:0] potential_of(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9e3779b1 ^ 32'h5bd1e995;
    mixed = mixed ^ (mixed >> 15);
    return 32'($signed(mixed[22:0]));
  endfunction

  task automatic run_potential_in(input int shift);
    int waited;
    for (int index = 0; index < CELLS; index++)
      potential_model[index] = potential_of(index);
    gradient(shift);
    reg_write(ADDR_SHIFT, 32'(shift));
    potential_beats = 0;
    reg_write(ADDR_CONTROL, 32'(CMD_POTENTIAL_IN));
    for (int n = 0; n < BEATS; n++) begin
      potential_data = {potential_model[beat_cell(n, 1)], potential_model[beat_cell(n, 0)]};
      potential_valid = 1'b1;
      waited = 0;
      while (potential_beats <= n) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("potential beat %0d never taken", n));
          finish_run();
        end
      end
    end
    potential_valid = 1'b0;
    wait_idle("POTENTIAL_IN", 1200);
  endtask

  task automatic open_intake(input logic [2:0] phase);
    particles_taken = 0;
    clipped_taken = 0;
    outside_taken = 0;
    intake_phase = phase;
    intake_open = 1'b1;
    reg_write(ADDR_CONTROL, 32'(phase));
  endtask

  task automatic check_counters(input string what);
    reg_expect({what, ", PARTICLES"}, ADDR_PARTICLES, 32'(particles_taken));
    reg_expect({what, ", CLIPPED"}, ADDR_CLIPPED, 32'(clipped_taken));
    reg_expect({what, ", OUTSIDE"}, ADDR_OUTSIDE, 32'(outside_taken));
  endtask

  // --------------------------------------------------------------------------
  // Particles
  // --------------------------------------------------------------------------
  // Positions are drawn over the tile and one cell beyond it, so that some
  // particles are clipped and a few lie outside. The serial number stands in
  // the low half of the mass, which is the tag in gather.
  int serial = 0;

  function automatic logic [31:0] position(input int cells);
    return {8'($urandom_range(cells)), 24'($urandom)};
  endfunction

  function automatic logic [127:0] next_particle();
    serial++;
    return {16'($urandom), 16'(serial), position(TILE_Z), position(TILE_Y), position(TILE_X)};
  endfunction

  // Keeps one particle offered, with a new one after each transfer
  bit offering = 1'b0;
  bit particle_accepted = 1'b0;

  always @(posedge clk)
    particle_accepted <= particle_valid && particle_ready === 1'b1;

  always @(negedge clk) begin
    if (offering && (!particle_valid || particle_accepted)) begin
      particle_data = next_particle();
      particle_valid = 1'b1;
    end else if (!offering) begin
      particle_valid = 1'b0;
    end
  end

  // Waits at falling edges until `count` particles are due, a transfer of the
  // next rising edge included
  task automatic wait_transfers(input int count);
    int waited;
    waited = 0;
    while (particles_taken + int'(particle_valid && particle_ready === 1'b1) < count) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d particles taken, %0d awaited", particles_taken, count));
        finish_run();
      end
    end
  endtask

  task automatic write_idle();
    idle_requested = 1'b1;
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
  endtask

  // --------------------------------------------------------------------------
  // IDLE with the pin register in use (review finding SG-7)
  // --------------------------------------------------------------------------
  // The IDLE write is taken `offset` rising edges after the edge of the
  // transfer numbered `count`, with a particle offered in every cycle, so
  // the sweep holds the IDLE taken with a particle in the pin register and a
  // particle taken in the acknowledge cycle.
  task automatic test_idle_deposit();
    string what;
    run_clear();
    for (int round = 0; round < 10; round++) begin
      what = $sformatf("DEPOSIT closed %0d cycles after transfer %0d", round % 5, round < 5 ? 1 : 3);
      open_intake(CMD_DEPOSIT);
      offering = 1'b1;
      wait_transfers(round < 5 ? 1 : 3);
      idle_cycles(round % 5);
      write_idle();
      wait_idle(what, DRAIN_LIMIT);
      offering = 1'b0;
      check_counters(what);
    end
    run_density_out("after the closed deposits");
  endtask

  // GATHER with force_ready held at 0, so that the credits run out after
  // FIFO_ENTRIES particles. The drain must end with every result in the
  // output FIFO, before any is taken.
  task automatic test_idle_gather();
    int count;
    int offset;
    string what;
    run_potential_in(2);
    for (int round = 0; round < 17; round++) begin
      count = round < 7 ? 1 : (round < 14 ? FIFO_ENTRIES - 1 : FIFO_ENTRIES);
      offset = round < 14 ? round % 7 : round - 14;
      what = $sformatf("GATHER closed %0d cycles after transfer %0d", offset, count);
      force_ready = 1'b0;
      open_intake(CMD_GATHER);
      offering = 1'b1;
      wait_transfers(count);
      idle_cycles(offset);
      write_idle();
      wait_idle(what, DRAIN_LIMIT);
      offering = 1'b0;
      check_counters(what);
      expect_equal({what, ", results outstanding"}, results_due.size(), particles_taken);
      expect_equal({what, ", force_valid with force_ready low"}, force_valid, 1'b1);
      force_ready = 1'b1;
      idle_cycles(2 * FIFO_ENTRIES);
      expect_equal({what, ", results left"}, results_due.size(), 0);
      expect_equal({what, ", force_valid after the last result"}, force_valid, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Length of a drain with no particle taken
  // --------------------------------------------------------------------------
  // With no particle offered, the last work of a drain is the front end's
  // ready pulse, which can still fall in the cycle after the IDLE write. The
  // control sees it two edges later, through the front end's busy register
  // and its own, and sees ctl_mode up to the write's edge. The phase ends
  // after QUIET_CYCLES cycles without activity, and a STATUS read shows it
  // from the edge after that. One read is taken per drain, `offset` cycles
  // after the IDLE write, so the sweep brackets the end on both sides.
  localparam int QUIET_CYCLES = 4;

  task automatic test_drain_timing();
    logic [2:0]  phase;
    logic [31:0] status;
    logic [31:0] wanted;
    int          write_edge;
    int          read_edge;
    int          last_activity;
    string       what;
    for (int round = 0; round < 40; round++) begin
      phase = (round % 2 == 0) ? CMD_DEPOSIT : CMD_GATHER;
      what = $sformatf("%s drained, STATUS read %0d cycles after the IDLE write",
                       phase == CMD_DEPOSIT ? "DEPOSIT" : "GATHER", round / 4);
      open_intake(phase);
      idle_cycles(3 + (round / 2) % 2);
      write_idle();
      write_edge = last_take_edge;
      idle_cycles(round / 4);
      reg_read(ADDR_STATUS, status);
      read_edge = last_take_edge;
      last_activity = (last_ready_edge + 2 > write_edge) ? last_ready_edge + 2 : write_edge;
      wanted = (read_edge >= last_activity + QUIET_CYCLES + 2) ? 32'h0 : (STATUS_DRAINING | 32'(phase));
      expect_equal($sformatf("%s (write at edge %0d, ready at %0d, read at %0d)", what, write_edge,
                             last_ready_edge, read_edge), status, wanted);
      wait_idle(what, DRAIN_LIMIT);
      check_counters(what);
    end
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

    @(negedge clk);
    pulse_reset();

    case (test_name)
      "idle_deposit": test_idle_deposit();
      "idle_gather":  test_idle_gather();
      "drain_timing": test_drain_timing();
      default:        fail({"unknown test ", test_name});
    endcase

    idle_cycles(10);
    finish_run();
  end

endmodule
