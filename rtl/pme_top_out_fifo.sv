// ============================================================================
// pme_top_out_fifo.sv : output FIFO with registered head
// ============================================================================
module pme_top_out_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             popped
);

  // The head register drives the port and counts as one of the DEPTH entries
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [WIDTH-1:0]        store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]  entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  logic pop;
  logic head_free;
  logic store_empty;
  logic load_direct;
  logic load_store;
  logic store_write;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  assign pop         = out_valid & out_ready;
  assign head_free   = ~out_valid | pop;
  assign store_empty = (count == '0);
  assign load_direct = push & head_free & store_empty;
  assign load_store  = head_free & ~store_empty;
  assign store_write = push & ~load_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      popped        <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= push | ~store_empty;
      end

      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (load_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      count  <= count + COUNT_BITS'(store_write) - COUNT_BITS'(load_store);
      popped <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // The head's source is chosen without out_ready, so that out_ready reaches
  // only the head's enable and never the entry gates.
  always_ff @(posedge clk) begin
    if (load_store | load_direct) begin
      out_data <= store_empty ? push_data : store[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  // Every push writes the entry at write_pointer, which is free whenever a
  // push is allowed. On a direct load the pointer does not advance, so the
  // written entry is never read.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(e))),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= push_data;
    end

    assign store[e] = entry;
  end

endmodule
