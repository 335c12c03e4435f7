// ---------------------------------------------------------------------------
// iwt_bank_tracker.sv : entry states, line match and ready events
// ---------------------------------------------------------------------------

module iwt_bank_tracker
  import iwt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Write in B1
  input  logic                                    alloc_valid,
  input  logic [ENTRY_W-1:0]                      alloc_entry,
  input  logic [ADDR_W-1:0]                       compare_addr,
  input  logic                                    alloc_device,

  // Grant, registered at the bank input
  input  logic                                    grant_valid,
  input  logic [ENTRY_W-1:0]                      grant_entry,

  // Hold and snoop state
  input  logic [TRACKER_ENTRIES-1:0]              held,
  input  logic [TRACKER_ENTRIES-1:0]              snoop_out,
  input  logic [TRACKER_ENTRIES-1:0]              snoop_done,
  input  logic                                    reclass_valid,
  input  logic [ENTRY_W-1:0]                      reclass_entry,
  input  logic                                    reclass_device,
  input  logic                                    clear_reported,

  output logic [TRACKER_ENTRIES-1:0][ADDR_W-1:0]  entry_addr,
  output logic [TRACKER_ENTRIES-1:0]              page_hit,

  // Ready events
  output logic                                    ord_ready_valid,
  output logic [ENTRY_W-1:0]                      ord_ready_entry
);

  localparam int N      = TRACKER_ENTRIES;
  localparam int LEVELS = $clog2(N);

  logic [N-1:0]              live;
  logic [N-1:0]              last;
  logic [N-1:0]              pred_wait;
  logic [N-1:0]              succ_valid;
  logic [N-1:0][ENTRY_W-1:0] succ;
  logic [N-1:0]              device;
  logic [N-1:0]              reported;

  // ==========================================================================
  // Entry select
  // ==========================================================================

  logic [N-1:0] alloc_select;
  logic [N-1:0] grant_select;
  logic [N-1:0] reclass_select;
  logic [N-1:0] lower_than_alloc;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      alloc_select[entry]     = alloc_valid && alloc_entry == ENTRY_W'(entry);
      grant_select[entry]     = grant_valid && grant_entry == ENTRY_W'(entry);
      reclass_select[entry]   = reclass_valid && reclass_entry == ENTRY_W'(entry);
      lower_than_alloc[entry] = ENTRY_W'(entry) < alloc_entry;
    end
  end

  // ==========================================================================
  // Grant successor
  // ==========================================================================

  logic               grant_succ_valid;
  logic [ENTRY_W-1:0] grant_succ;
  logic [N-1:0]       succ_release;

  always_comb begin
    grant_succ_valid = 1'b0;
    grant_succ       = '0;
    for (int entry = 0; entry < N; entry++) begin
      grant_succ_valid = grant_succ_valid | (grant_select[entry] & succ_valid[entry]);
      grant_succ       = grant_succ | (succ[entry] & {ENTRY_W{grant_select[entry]}});
    end
    for (int entry = 0; entry < N; entry++) begin
      succ_release[entry] = grant_succ_valid && grant_succ == ENTRY_W'(entry);
    end
  end

  // ==========================================================================
  // Line and page match
  // ==========================================================================

  // A grant takes effect at the edge that ends this cycle, so the granted
  // entry is left out of the match and a new write to its line gets no
  // predecessor.
  logic [N-1:0] match_live;
  logic [N-1:0] line_hit;
  logic         line_hit_any;
  logic         new_ready;

  assign match_live = live & ~grant_select;

  for (genvar entry = 0; entry < N; entry++) begin : g_match
    assign page_hit[entry] = match_live[entry] && entry_addr[entry][ADDR_W-1:6] == compare_addr[ADDR_W-1:6];
    assign line_hit[entry] = page_hit[entry] && last[entry] && entry_addr[entry][5:0] == compare_addr[5:0];
  end

  assign line_hit_any = |line_hit;
  assign new_ready    = alloc_valid && alloc_device && !line_hit_any;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end
    else begin
      live <= (live & ~grant_select) | alloc_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < N; entry++) begin
      if (succ_release[entry]) begin
        pred_wait[entry] <= 1'b0;
      end
      if (alloc_valid && line_hit[entry]) begin
        last[entry]       <= 1'b0;
        succ_valid[entry] <= 1'b1;
        succ[entry]       <= alloc_entry;
      end
      if (reclass_select[entry]) begin
        device[entry] <= reclass_device;
      end
      if (alloc_select[entry]) begin
        last[entry]       <= 1'b1;
        pred_wait[entry]  <= line_hit_any;
        succ_valid[entry] <= 1'b0;
        device[entry]     <= alloc_device;
      end
    end
  end

  // ==========================================================================
  // Entry addresses
  // ==========================================================================

  for (genvar entry = 0; entry < N; entry++) begin : g_address
    logic              address_clk;
    logic [ADDR_W-1:0] address;

    iwt_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (alloc_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= compare_addr;
    end

    assign entry_addr[entry] = address;
  end

  // ==========================================================================
  // Ready events
  // ==========================================================================

  logic [N-1:0]       ready;
  logic [N-1:0]       sent_select;
  logic [N-1:0]       candidates;
  logic [N-1:0]       covered;
  logic [N-1:0]       first;
  logic [ENTRY_W-1:0] first_entry;
  logic               new_first;
  logic               cleared;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      sent_select[entry] = ord_ready_valid && ord_ready_entry == ENTRY_W'(entry);
    end
  end

  // The entry in the output register is marked reported one edge later, so
  // it is left out of this pick.
  assign ready      = live & ~held & ~pred_wait & ~snoop_out & (device | snoop_done);
  assign candidates = ready & ~reported & ~sent_select;

  // Lowest candidate, from a parallel prefix OR
  always_comb begin
    covered = candidates;
    for (int level = 0; level < LEVELS; level++) begin
      covered = covered | (covered << (1 << level));
    end
    first = candidates & ~(covered << 1);
    first_entry = '0;
    for (int entry = 0; entry < N; entry++) begin
      first_entry = first_entry | (ENTRY_W'(entry) & {ENTRY_W{first[entry]}});
    end
  end

  // The write in B1 joins the pick late, through the output select only, so
  // a device-bias write is reported at the edge that allocates it.
  assign new_first = new_ready && !(|(candidates & lower_than_alloc));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_ready_valid <= 1'b0;
      cleared         <= 1'b0;
    end
    else begin
      ord_ready_valid <= new_first || (|candidates);
      cleared         <= clear_reported;
    end
  end

  always_ff @(posedge clk) begin
    ord_ready_entry <= new_first ? alloc_entry : first_entry;
  end

  // An event loaded together with the clearing is dropped by the top, so it
  // does not mark its entry and the entry is reported again.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < N; entry++) begin
      if (sent_select[entry] && !cleared) begin
        reported[entry] <= 1'b1;
      end
      else if (alloc_select[entry]) begin
        reported[entry] <= 1'b0;
      end
    end
    if (clear_reported) begin
      reported <= '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic check_enable;

  iwt_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_enable)
  );

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(|(alloc_select & live)));
      assert (!(|(grant_select & ~live)));
    end
  end
`endif

endmodule
