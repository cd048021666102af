// ============================================================================
// pme_reset_entry_tb.sv : handshake outputs at the entry into reset
// ============================================================================
`timescale 1ns/1ps

module pme_reset_entry_tb;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int RESET_CYCLES   = 16;
  localparam int RELEASE_EDGES  = 4;
  localparam int QUIET_CYCLES   = RESET_CYCLES - 1 + RELEASE_EDGES;
  localparam int HISTORY        = 8;
  localparam int HELD_CYCLES    = 4;
  localparam int WAIT_LIMIT     = 2000;
  localparam int MAX_CYCLES     = 20000;
  localparam int GATHER_COUNT   = 3;
  localparam int REPORT_LIMIT   = 30;
  localparam int ACK_EDGE_FIRST = RELEASE_EDGES + 2;
  localparam int ACK_EDGE_LAST  = RELEASE_EDGES + 3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_SHIFT   = 8'h02;

  localparam logic [31:0] SHIFT_WRITTEN = 32'd21;
  localparam logic [31:0] SHIFT_RESET   = 32'd0;

  localparam logic [2:0] CMD_IDLE         = 3'd0;
  localparam logic [2:0] CMD_DEPOSIT      = 3'd2;
  localparam logic [2:0] CMD_DENSITY_OUT  = 3'd3;
  localparam logic [2:0] CMD_POTENTIAL_IN = 3'd4;
  localparam logic [2:0] CMD_GATHER       = 3'd5;

  // x = y = z = 8.5 cells, inside the tile
  localparam logic [31:0] POSITION = 32'h0880_0000;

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
  // Results
  // --------------------------------------------------------------------------
  string run_name = "";
  int    errors = 0;
  int    edge_count = 0;
  bit    finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("RESET ENTRY ERROR edge %0d (%0t): %s", edge_count, $realtime, message);
  endfunction

  // The pass or fail line is printed again after $error, so that it stays
  // the last line whatever the simulator adds to the report of the error.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("RESET ENTRY PASS %s", run_name);
    end else begin
      $display("RESET ENTRY FAIL %s", run_name);
      $error("%0d errors in run %s", errors, run_name);
      $display("RESET ENTRY FAIL %s", run_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, so every value read at a rising edge
  // is the one of the cycle that the edge ends. Edge 1 is the first rising
  // edge with rst_n low once the bench has armed the monitor.
  typedef enum int {WATCH_PARTICLE, WATCH_DENSITY, WATCH_FORCE, WATCH_POTENTIAL, WATCH_REGISTER} watch_t;

  watch_t              watched = WATCH_PARTICLE;
  bit                  armed = 1'b0;
  bit                  entered = 1'b0;
  int                  high_edges = 0;
  int                  quiet_checked = 0;
  bit                  precondition_met = 1'b0;
  logic [HISTORY-1:0]  watched_history = '0;
  logic [HISTORY-1:0]  ready_history = '0;

  bit                  shift_acknowledged = 1'b0;
  bit                  shift_read_back = 1'b0;
  int                  ack_edge = 0;
  logic [31:0]         ack_data = 'x;

  function automatic string watched_label();
    case (watched)
      WATCH_PARTICLE:  return "particle_ready";
      WATCH_DENSITY:   return "density_valid with density_ready";
      WATCH_FORCE:     return "force_valid with force_ready";
      WATCH_REGISTER:  return "reg_req with reg_ack";
      default:         return "potential_ready";
    endcase
  endfunction

  function automatic logic watched_output();
    case (watched)
      WATCH_PARTICLE:  return particle_ready;
      WATCH_DENSITY:   return density_valid;
      WATCH_FORCE:     return force_valid;
      WATCH_REGISTER:  return reg_req;
      default:         return potential_ready;
    endcase
  endfunction

  function automatic logic stall_input();
    case (watched)
      WATCH_DENSITY:   return density_ready;
      WATCH_REGISTER:  return reg_ack;
      default:         return force_ready;
    endcase
  endfunction

  function automatic bit paired_run();
    return watched == WATCH_DENSITY || watched == WATCH_FORCE || watched == WATCH_REGISTER;
  endfunction

  // A ready output must alternate, with 0 in the cycle that rst_n falls in
  // and 1 in the cycle before, so that it would be 1 in cycle 1. A valid
  // output must have been held against a ready of 0 for HELD_CYCLES cycles.
  // A register read of SHIFT must be offered in the cycle that rst_n falls
  // in, after an idle port, so that it would be taken at edge 1.
  function automatic bit precondition(input logic [HISTORY-1:0] seen, input logic [HISTORY-1:0] stall);
    if (watched == WATCH_PARTICLE || watched == WATCH_POTENTIAL)
      return seen === {(HISTORY / 2){2'b10}};
    if (watched == WATCH_REGISTER)
      return seen === HISTORY'(1) && stall === '0 && reg_we === 1'b0 && reg_addr === ADDR_SHIFT;
    return seen[HELD_CYCLES-1:0] === '1 && stall[HELD_CYCLES-1:0] === '0;
  endfunction

  always @(posedge clk) begin
    logic [HISTORY-1:0] seen;
    logic [HISTORY-1:0] stall;

    edge_count++;
    if (edge_count > MAX_CYCLES) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    seen = {watched_history[HISTORY-2:0], watched_output()};
    stall = {ready_history[HISTORY-2:0], stall_input()};
    watched_history <= seen;
    ready_history <= stall;

    // precondition in the cycle that rst_n falls in
    if (armed && !entered && !rst_n) begin
      entered = 1'b1;
      high_edges = 0;
      precondition_met = precondition(seen, stall);
      $display("rst_n low at edge %0d, %s in the %0d cycles up to it: %b%s", edge_count, watched_label(), HISTORY, seen,
               paired_run() ? $sformatf(" %b", stall) : "");
      if (!precondition_met)
        fail($sformatf("precondition not met by %s", watched_label()));
    end else if (entered && high_edges < RELEASE_EDGES) begin
      quiet_checked++;
      if ({particle_ready, potential_ready, force_valid, density_valid, reg_ack} !== 5'b0 || reg_rdata !== 32'h0)
        fail($sformatf("reset cycle %0d: particle_ready %b potential_ready %b force_valid %b density_valid %b reg_ack %b reg_rdata %h",
                       quiet_checked, particle_ready, potential_ready, force_valid, density_valid, reg_ack, reg_rdata));
      if (rst_n)
        high_edges++;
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
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
      if (polls > WAIT_LIMIT) begin
        fail($sformatf("phase never ended, STATUS %h", status));
        finish_run();
      end
    end while (status[3:0] != 4'(CMD_IDLE));
  endtask

  // --------------------------------------------------------------------------
  // Set-up of each run
  // --------------------------------------------------------------------------
  task automatic start_deposit();
    watched = WATCH_PARTICLE;
    reg_write(ADDR_CONTROL, 32'(CMD_DEPOSIT));
  endtask

  task automatic start_density_out();
    watched = WATCH_DENSITY;
    density_ready = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_DENSITY_OUT));
  endtask

  task automatic start_potential_in();
    watched = WATCH_POTENTIAL;
    reg_write(ADDR_CONTROL, 32'(CMD_POTENTIAL_IN));
  endtask

  // SHIFT written and read back, then the port left idle
  task automatic load_shift();
    logic [31:0] read_back;
    watched = WATCH_REGISTER;
    reg_write(ADDR_SHIFT, SHIFT_WRITTEN);
    shift_acknowledged = 1'b1;
    reg_access(1'b0, ADDR_SHIFT, '0, read_back);
    $display("SHIFT written with %0d and read back as %0d", SHIFT_WRITTEN, read_back);
    if (read_back !== SHIFT_WRITTEN)
      fail($sformatf("SHIFT read back as %h before the reset, expected %h", read_back, SHIFT_WRITTEN));
    else
      shift_read_back = 1'b1;
  endtask

  // A few particles gathered with force_ready held 0, then the phase ended,
  // so that their results wait in the output FIFO
  task automatic fill_force_fifo();
    int waited;
    watched = WATCH_FORCE;
    force_ready = 1'b0;
    reg_write(ADDR_CONTROL, 32'(CMD_GATHER));
    for (int p = 0; p < GATHER_COUNT; p++) begin
      particle_data = {16'h0, 16'(p + 1), POSITION, POSITION, POSITION};
      particle_valid = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("particle %0d never taken", p));
          finish_run();
        end
      end while (particle_ready !== 1'b1);
      @(negedge clk);
      particle_valid = 1'b0;
    end
    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Entry into reset
  // --------------------------------------------------------------------------
  task automatic pulse_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Called at a falling edge. rst_n falls at the first falling edge at which
  // the watched output and the history give the run's precondition, and is
  // held low for RESET_CYCLES rising edges.
  task automatic enter_reset();
    int waited;
    bit ready_run;
    ready_run = (watched == WATCH_PARTICLE || watched == WATCH_POTENTIAL);
    repeat (HISTORY) @(negedge clk);
    waited = 0;
    while (ready_run ? !(watched_history[0] === 1'b1 && watched_output() === 1'b0)
                     : !(watched_history[HELD_CYCLES-2:0] === '1 && watched_output() === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s never showed the state to reset in, last cycles %b", watched_label(), watched_history));
        finish_run();
      end
    end
    armed = 1'b1;
    pulse_reset();
    repeat (RELEASE_EDGES + 2) @(negedge clk);
  endtask

  // The read of SHIFT is offered at the falling edge at which rst_n falls
  // and is held, as a master holds a request that was not acknowledged. It
  // must be taken only after the release, at the fourth or fifth rising edge
  // after rst_n rises, so its acknowledge is read at edge ACK_EDGE_FIRST or
  // ACK_EDGE_LAST after the rise.
  task automatic read_across_reset();
    int after_rise;
    int acknowledges;
    repeat (HISTORY) @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_SHIFT;
    reg_wdata = '0;
    armed = 1'b1;
    pulse_reset();

    after_rise = 0;
    acknowledges = 0;
    while (acknowledges == 0) begin
      @(posedge clk);
      after_rise++;
      if (reg_ack === 1'b1) begin
        acknowledges++;
        ack_edge = after_rise;
        ack_data = reg_rdata;
      end else if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
        fail($sformatf("edge %0d after the rise, no acknowledge yet: reg_ack %b reg_rdata %h",
                       after_rise, reg_ack, reg_rdata));
      end
      if (after_rise > WAIT_LIMIT) begin
        fail("read of SHIFT never acknowledged after the release");
        finish_run();
      end
    end
    @(negedge clk);
    reg_req = 1'b0;

    repeat (HISTORY) begin
      @(posedge clk);
      if (reg_ack === 1'b1)
        acknowledges++;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("after the acknowledge: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
    @(negedge clk);

    $display("read of SHIFT acknowledged %0d times, at rising edge %0d after rst_n rose, reg_rdata %h",
             acknowledges, ack_edge, ack_data);
    if (acknowledges != 1)
      fail($sformatf("read of SHIFT acknowledged %0d times after the release, expected once", acknowledges));
    if (ack_edge < ACK_EDGE_FIRST || ack_edge > ACK_EDGE_LAST)
      fail($sformatf("acknowledge read at rising edge %0d after rst_n rose, expected %0d or %0d",
                     ack_edge, ACK_EDGE_FIRST, ACK_EDGE_LAST));
    if (ack_data !== SHIFT_RESET)
      fail($sformatf("read of SHIFT after the reset returned %h, expected %h", ack_data, SHIFT_RESET));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "none";
    $display("reset entry run %s, period %.3f ns", run_name, period_ns);

    // rst_n falls at the first falling edge so that the synchronizer sees an
    // edge, as it would at power-up
    @(negedge clk);
    pulse_reset();
    repeat (8) @(negedge clk);

    case (run_name)
      "particle":  start_deposit();
      "density":   start_density_out();
      "force":     fill_force_fifo();
      "potential": start_potential_in();
      "register":  load_shift();
      default: begin
        fail({"unknown run ", run_name});
        finish_run();
      end
    endcase
    if (watched == WATCH_REGISTER)
      read_across_reset();
    else
      enter_reset();

    if (!entered)
      fail("the monitor never saw the reset");
    if (!precondition_met)
      fail("the run was not in the state that the check needs");
    if (watched == WATCH_REGISTER && !(shift_acknowledged && shift_read_back))
      fail("SHIFT was not written and read back before the reset");
    if (quiet_checked != QUIET_CYCLES)
      fail($sformatf("%0d reset cycles checked, expected %0d", quiet_checked, QUIET_CYCLES));
    $display("reset cycles checked %0d, errors %0d", quiet_checked, errors);
    finish_run();
  end

endmodule
