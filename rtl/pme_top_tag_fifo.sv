// ============================================================================
// pme_top_tag_fifo.sv : gather tags between broadcast and return
// ============================================================================
module pme_top_tag_fifo
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [15:0] push_tag,

  input  logic        pop,
  output logic [15:0] head_tag,

  output logic        not_empty
);

  // The front end never holds more than FORCE_FIFO_DEPTH gather particles
  // between acceptance and output, so this depth cannot overflow.
  localparam int DEPTH = FORCE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [15:0]             store [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_tag  = store[read_pointer];
  assign not_empty = (count != '0);

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(e))),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= push_tag;
    end

    assign store[e] = entry;
  end

endmodule
