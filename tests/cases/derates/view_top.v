// ---------------------------------------------------------------------------
// view_top.v : one bank view behind an input port
// ---------------------------------------------------------------------------

module view_top (
  input  clk,
  input  d,
  output q
);

  iwt_bank u_bank (.clk(clk), .d(d), .q(q));

endmodule
