// ============================================================================
// pme_port_trace.sv : every output of the top, printed on change
// ============================================================================
module pme_port_trace (
  input logic         clk,
  input logic         particle_ready,
  input logic         force_valid,
  input logic [95:0]  force_data,
  input logic [15:0]  force_tag,
  input logic         density_valid,
  input logic [63:0]  density_data,
  input logic         potential_ready,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic [21:0]  scan_out
);

  logic [300:0] seen = 'x;
  logic [300:0] now;
  longint       edges = 0;

  // Values are read at the rising edge, before the design's registers move
  always @(posedge clk) begin
    edges++;
    now = {particle_ready, force_valid, force_data, force_tag, density_valid, density_data,
           potential_ready, reg_ack, reg_rdata, scan_out};
    if (now !== seen)
      $display("PORTS %0d ready %b force %b %h %h density %b %h potential %b reg %b %h scan %h",
               edges, particle_ready, force_valid, force_data, force_tag, density_valid, density_data,
               potential_ready, reg_ack, reg_rdata, scan_out);
    seen = now;
  end

endmodule

bind pme_top pme_port_trace u_port_trace (.*);
