// ---------------------------------------------------------------------------
// iwt_reset_tree.sv : registered core reset tree
// ---------------------------------------------------------------------------

module iwt_reset_tree
  import iwt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Core reset, one copy for each group of registers
  output logic             top_rst_n,
  output logic             ingress_rst_n,
  output logic             order_event_rst_n,
  output logic             order_grant_rst_n,
  output logic             order_queue_rst_n,
  output logic             commit_rst_n,
  output logic             snoop_rst_n,
  output logic             flip_rst_n,
  output logic             counters_rst_n,

  output logic [BANKS-1:0] bank_rst_n
);

  logic rst_n_port;

  // These flops carry the reset, so they have none of their own
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // Core stage
  // Every copy is kept, because synthesis merges equal registers and a
  // single flop would again drive every group's reset across the die.
  (* keep *) always_ff @(posedge clk) top_rst_n         <= rst_n_port;
  (* keep *) always_ff @(posedge clk) ingress_rst_n     <= rst_n_port;
  (* keep *) always_ff @(posedge clk) order_event_rst_n <= rst_n_port;
  (* keep *) always_ff @(posedge clk) order_grant_rst_n <= rst_n_port;
  (* keep *) always_ff @(posedge clk) order_queue_rst_n <= rst_n_port;
  (* keep *) always_ff @(posedge clk) commit_rst_n      <= rst_n_port;
  (* keep *) always_ff @(posedge clk) snoop_rst_n       <= rst_n_port;
  (* keep *) always_ff @(posedge clk) flip_rst_n        <= rst_n_port;
  (* keep *) always_ff @(posedge clk) counters_rst_n    <= rst_n_port;

  // Bank stage, one edge after the core
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{top_rst_n}};
  end

endmodule
