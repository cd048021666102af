// ============================================================================
// pme_top_particle_skid.sv : two-entry particle buffer at the west pins
// ============================================================================
module pme_top_particle_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // West pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Slot offered by the front end two cycles ahead
  input  logic             admit,

  // To the front end
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             holding
);

  logic [1:0]       count;
  logic [1:0]       count_left;
  logic [1:0]       count_bound;
  logic             write_pointer;
  logic             read_pointer;
  logic             in_take;
  logic             out_take;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry [2];

  assign in_take  = in_valid & in_ready;
  assign out_take = out_valid & out_ready;

  // --------------------------------------------------------------------------
  // Occupancy and ready
  // --------------------------------------------------------------------------
  // in_valid arrives late from the pins, so it only selects between states
  // formed without it. Ready is formed as if the pins took a particle
  // whenever ready is high.
  assign count_left  = count - 2'(out_take);
  assign count_bound = count_left + 2'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      in_ready <= admit & (count_bound != 2'd2);

      if (in_take) begin
        count     <= count_left + 2'd1;
        out_valid <= 1'b1;
      end else begin
        count     <= count_left;
        out_valid <= (count_left != 2'd0);
      end

      if (in_take) begin
        write_pointer <= ~write_pointer;
      end

      if (out_take) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign out_data  = entry[read_pointer];
  assign holding   = out_valid;

  // --------------------------------------------------------------------------
  // Entries, loaded straight from the pins
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_take && (write_pointer == 1'(e))),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= in_data;
    end
  end

endmodule
