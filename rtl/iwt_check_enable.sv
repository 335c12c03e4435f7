// ---------------------------------------------------------------------------
// iwt_check_enable.sv : simulation check enable after reset
// ---------------------------------------------------------------------------

// Checks wait for an edge that samples the reset low. The reset tree's flops
// have no reset, so a reset input can read high over arbitrary state at the
// first edges.
module iwt_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign enable = reset_seen && rst_n;

endmodule
