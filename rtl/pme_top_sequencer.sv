// ============================================================================
// pme_top_sequencer.sv : clear and density read sequencers
// ============================================================================
module pme_top_sequencer #(
  parameter int DENSITY_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Phase starts and density output credits
  input  logic        start_clear,
  input  logic        start_density,
  input  logic        credit_return,

  // Clear to every slice
  output logic        clr_valid,
  output logic [7:0]  clr_addr,

  // Density read to one slice
  output logic [3:0]  dr_valid,
  output logic [1:0]  dr_bank,
  output logic [7:0]  dr_addr,

  // Last clear address sent
  output logic        clear_issued
);

  localparam int CREDIT_BITS = $clog2(DENSITY_CREDITS + 1);

  logic                   clearing;
  logic                   reading;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   last_clear;
  logic                   last_read;

  logic                   count_enable;
  logic                   count_clk;
  logic [11:0]            count;

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------
  // A credit returned in this cycle can be spent at once, which keeps the
  // loop through the output FIFO at DENSITY_CREDITS cycles.
  assign issue      = reading & ((credits != '0) | credit_return);
  assign last_clear = clearing & (count[7:0] == 8'hff);
  assign last_read  = issue & (count == 12'hfff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing     <= 1'b0;
      reading      <= 1'b0;
      credits      <= CREDIT_BITS'(DENSITY_CREDITS);
      clr_valid    <= 1'b0;
      dr_valid     <= '0;
      clear_issued <= 1'b0;
    end else begin
      if (start_clear) begin
        clearing <= 1'b1;
      end else if (last_clear) begin
        clearing <= 1'b0;
      end

      if (start_density) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end

      if (start_density) begin
        credits <= CREDIT_BITS'(DENSITY_CREDITS);
      end else begin
        credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
      end

      clr_valid <= clearing;
      for (int s = 0; s < 4; s++) begin
        dr_valid[s] <= issue && (count[9:8] == 2'(s));
      end

      clear_issued <= last_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Beat counter and addresses
  // --------------------------------------------------------------------------
  assign count_enable = start_clear | start_density | clearing | issue;

  pme_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || start_clear || start_density) begin
      count <= '0;
    end else if (clearing || issue) begin
      count <= count + 12'd1;
    end
  end

  // Beat n reads x = n[11:8], y = n[7:4], zw = n[3:0]
  always_ff @(posedge count_clk) begin
    clr_addr <= count[7:0];
    dr_bank  <= count[5:4];
    dr_addr  <= {count[11:10], count[7:6], count[3:0]};
  end

endmodule
