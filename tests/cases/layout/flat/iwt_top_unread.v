// ---------------------------------------------------------------------------
// iwt_top_unread.v : the small top with an input port that no cell reads
// ---------------------------------------------------------------------------

module iwt_top (clk, din, spare, dout);
  input clk;
  input din;
  input spare;
  output dout;

  wire clk_root;
  wire clk_leaf;
  wire launch_q;
  wire to_bank;
  wire between;
  wire from_bank;
  wire capture_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R clock_leaf (.A(clk_root), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_leaf), .D(din), .QN(launch_q));
  INVx1_ASAP7_75t_R drive (.A(launch_q), .Y(to_bank));
  iwt_bank u_bank0 (.clk(clk_root), .d(to_bank), .q(between));
  iwt_bank u_bank1 (.clk(clk_root), .d(between), .q(from_bank));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_leaf), .D(from_bank), .QN(capture_q));
  INVx1_ASAP7_75t_R out (.A(capture_q), .Y(dout));
endmodule
