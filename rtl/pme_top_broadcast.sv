// ============================================================================
// pme_top_broadcast.sv : x select and broadcast register to slices
// ============================================================================
module pme_top_broadcast
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Particle from the front end
  input  logic         pt_valid,
  input  logic [31:0]  pt_mass,
  input  logic [3:0]   pt_ix,
  input  logic [47:0]  pt_wx,
  input  logic [3:0]   pt_iy,
  input  logic [47:0]  pt_wy,
  input  logic [4:0]   pt_iz,
  input  logic [47:0]  pt_wz,

  // Broadcast to the slices
  output logic [3:0]   bc_valid,
  output logic [31:0]  bc_mass,
  output logic [7:0]   bc_xhi,
  output logic [63:0]  bc_wx,
  output logic [3:0]   bc_iy,
  output logic [47:0]  bc_wy,
  output logic [4:0]   bc_iz,
  output logic [47:0]  bc_wz
);

  logic [7:0]  xhi_next;
  logic [63:0] wx_next;
  logic        data_clk;

  // --------------------------------------------------------------------------
  // X select
  // --------------------------------------------------------------------------
  // Slice s takes the stencil column k in {-1, 0, +1} with (ix + k) mod 4 = s.
  // The slice two columns away from ix holds no cell and gets weight zero.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] offset;

      offset = 2'(s) - pt_ix[1:0];

      case (offset)
        2'd3: begin
          wx_next[16*s +: 16]  = pt_wx[15:0];
          xhi_next[2*s +: 2]   = pt_ix[3:2] - 2'((pt_ix[1:0] == 2'd0));
        end
        2'd0: begin
          wx_next[16*s +: 16]  = pt_wx[31:16];
          xhi_next[2*s +: 2]   = pt_ix[3:2];
        end
        2'd1: begin
          wx_next[16*s +: 16]  = {1'b0, pt_wx[46:32]};
          xhi_next[2*s +: 2]   = pt_ix[3:2] + 2'((pt_ix[1:0] == 2'd3));
        end
        default: begin
          wx_next[16*s +: 16]  = '0;
          xhi_next[2*s +: 2]   = '0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= {4{pt_valid}};
    end
  end

  pme_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pt_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  logic [46:0] wy_q;
  logic [46:0] wz_q;

  always_ff @(posedge data_clk) begin
    bc_mass <= pt_mass;
    bc_xhi  <= xhi_next;
    bc_wx   <= wx_next;
    bc_iy   <= pt_iy;
    wy_q    <= pt_wy[46:0];
    bc_iz   <= pt_iz;
    wz_q    <= pt_wz[46:0];
  end

  // The i+1 weight is (F * F) >> 17, always below 2^15, so the front end ties
  // its top bit low. Here and in the x select that bit is taken as 0, since
  // a path from the constant would leave an untimed endpoint.
  assign bc_wy = {1'b0, wy_q};
  assign bc_wz = {1'b0, wz_q};

endmodule
