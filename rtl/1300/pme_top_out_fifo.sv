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
  localparam int COUNT_BITS  = $clog2(STORE_DEPTH + 1);

  logic [WIDTH-1:0]       store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] entry_clk;
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0]  count;
  logic                   store_empty;

  logic                   head_free;
  logic                   head_load;
  logic                   head_clk;
  logic [WIDTH-1:0]       store_head;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // out_ready arrives late from the pins. Every next state is formed for a
  // held and for a freed head, and head_free only selects between the two.
  // The pointers are one-hot, and the empty flag is a register of its own.
  assign head_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      write_select <= STORE_DEPTH'(1);
      read_select  <= STORE_DEPTH'(1);
      count        <= '0;
      store_empty  <= 1'b1;
      popped       <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid   <= push | ~store_empty;
        count       <= store_empty ? '0 : count - COUNT_BITS'(1) + COUNT_BITS'(push);
        store_empty <= store_empty | ((count == COUNT_BITS'(1)) & ~push);

        if (push && !store_empty) begin
          write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
        end

        if (!store_empty) begin
          read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
        end
      end else begin
        count       <= count + COUNT_BITS'(push);
        store_empty <= store_empty & ~push;

        if (push) begin
          write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
        end
      end

      popped <= out_valid & out_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // The head's source is chosen without out_ready, which reaches only the
  // head's clock gate and never the entry gates.
  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_head = store_head | ({WIDTH{read_select[e]}} & store[e]);
    end
  end

  assign head_load = head_free & (push | ~store_empty);

  pme_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= store_empty ? push_data : store_head;
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  // Every push writes the entry under write_select, which is free whenever a
  // push is allowed. On a direct load the pointer does not advance, so the
  // written entry is never read.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & write_select[e]),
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
