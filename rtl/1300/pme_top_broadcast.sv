// ============================================================================
// pme_top_broadcast.sv : x select and two broadcast stages to slices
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

  // Broadcast to the slices, one copy each
  output logic [3:0]   bc_valid,
  output logic [31:0]  bc_mass [4],
  output logic [7:0]   bc_xhi,
  output logic [63:0]  bc_wx,
  output logic [3:0]   bc_iy [4],
  output logic [47:0]  bc_wy [4],
  output logic [4:0]   bc_iz [4],
  output logic [47:0]  bc_wz [4],

  // To the drain and quiet logic
  output logic         active
);

  logic [7:0]  xhi_next;
  logic [63:0] wx_next;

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
  // Channel register
  // --------------------------------------------------------------------------
  // Each slice has its own valid copy, which also enables that slice's gate
  // below, so the layout can place it on the way to the slice.
  logic [3:0]  channel_valid;
  logic        channel_clk;
  logic [31:0] channel_mass;
  logic [7:0]  channel_xhi;
  logic [63:0] channel_wx;
  logic [3:0]  channel_iy;
  logic [46:0] channel_wy;
  logic [4:0]  channel_iz;
  logic [46:0] channel_wz;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= {4{pt_valid}};
    end
  end

  pme_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (pt_valid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  // The i+1 weight is (F * F) >> 17, always below 2^15, so the front end ties
  // its top bit low. Both stages and the x select take that bit as 0, since
  // a path from the constant would leave an untimed endpoint.
  always_ff @(posedge channel_clk) begin
    channel_mass <= pt_mass;
    channel_xhi  <= xhi_next;
    channel_wx   <= wx_next;
    channel_iy   <= pt_iy;
    channel_wy   <= pt_wy[46:0];
    channel_iz   <= pt_iz;
    channel_wz   <= pt_wz[46:0];
  end

  // --------------------------------------------------------------------------
  // Slice registers
  // --------------------------------------------------------------------------
  // One bank per slice, to be placed beside that slice's pins. All four
  // slices take the particle in the same cycle, because the adder tree adds
  // their partial forces in one cycle.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        valid_q;
    logic [31:0] mass_q;
    logic [1:0]  xhi_q;
    logic [15:0] wx_q;
    logic [3:0]  iy_q;
    logic [46:0] wy_q;
    logic [4:0]  iz_q;
    logic [46:0] wz_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= channel_valid[s];
      end
    end

    // The bank loads in every cycle. A clock gate here would need its enable
    // from the central channel within the cycle, which is the crossing that
    // this stage takes off the broadcast. The slice reads the fields only
    // with bc_valid.
    always_ff @(posedge clk) begin
      mass_q <= channel_mass;
      xhi_q  <= channel_xhi[2*s +: 2];
      wx_q   <= channel_wx[16*s +: 16];
      iy_q   <= channel_iy;
      wy_q   <= channel_wy;
      iz_q   <= channel_iz;
      wz_q   <= channel_wz;
    end

    assign bc_valid[s]          = valid_q;
    assign bc_mass[s]           = mass_q;
    assign bc_xhi[2*s +: 2]     = xhi_q;
    assign bc_wx[16*s +: 16]    = wx_q;
    assign bc_iy[s]             = iy_q;
    assign bc_wy[s]             = {1'b0, wy_q};
    assign bc_iz[s]             = iz_q;
    assign bc_wz[s]             = {1'b0, wz_q};
  end

  assign active = (|channel_valid) | (|bc_valid);

endmodule
