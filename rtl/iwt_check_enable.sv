// ---------------------------------------------------------------------------
// iwt_check_enable.sv : simulation check enable after reset
// ---------------------------------------------------------------------------

// Checks wait until the reset has been sampled low at four edges, the
// shortest reset that the slice accepts, and then released. The reset tree's
// three stages have no reset, so from an arbitrary start a reset input can
// read low at up to three edges, with high ones among them, before the first
// reset arrives. A fourth low edge is therefore always part of a whole reset.
module iwt_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  localparam int RESET_EDGES = 4;

  /* verilator lint_off PROCASSINIT */
  logic [2:0] low_edges = '0;
  /* verilator lint_on PROCASSINIT */

  // Low edges, held at RESET_EDGES
  always_ff @(posedge clk) begin
    if (!rst_n && low_edges != 3'(RESET_EDGES)) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  assign enable = rst_n && low_edges == 3'(RESET_EDGES);

endmodule
