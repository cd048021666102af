// ============================================================================
// two_registers.v : reset synchronizer read by two registers
// ============================================================================
module pme_top (clk, rst_n, level_a, level_b);
  input  clk;
  input  rst_n;
  output level_a;
  output level_b;

  wire one;
  wire sync_n;
  wire sync;
  wire level_a_n;
  wire level_b_n;

  TIEHIx1_ASAP7_75t_R tie (.H(one));

  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage[0]  (.QN(sync_n), .CLK(clk), .D(one), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_n), .Y(sync));

  DFFHQNx1_ASAP7_75t_L level_a_reg (.QN(level_a_n), .CLK(clk), .D(sync));
  DFFHQNx1_ASAP7_75t_L level_b_reg (.QN(level_b_n), .CLK(clk), .D(sync));
  INVx1_ASAP7_75t_R level_a_inv (.A(level_a_n), .Y(level_a));
  INVx1_ASAP7_75t_R level_b_inv (.A(level_b_n), .Y(level_b));
endmodule
