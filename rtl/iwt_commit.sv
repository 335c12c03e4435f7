// ---------------------------------------------------------------------------
// iwt_commit.sv : bank return merge, commit buffer and commit port
// ---------------------------------------------------------------------------

module iwt_commit
  import iwt_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Grant from the order unit
  input  logic                          grant_valid,
  input  logic [NODE_W-1:0]             grant_node,

  // Bank returns, all zero while idle
  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS-1:0][NODE_W-1:0]  ret_node,
  input  logic [BANKS-1:0][ADDR_W-1:0]  ret_addr,
  input  logic [BANKS-1:0][BE_W-1:0]    ret_be,
  input  logic [BANKS-1:0][DATA_W-1:0]  ret_data,
  input  logic [BANKS-1:0][QUEUE_W-1:0] ret_queue,
  input  logic [BANKS-1:0][TAG_W-1:0]   ret_tag,

  // Commit port
  output logic                          cmt_valid,
  output logic [45:6]                   cmt_addr,
  output logic [BE_W-1:0]               cmt_be,
  output logic [DATA_W-1:0]             cmt_data,
  output logic [QUEUE_W-1:0]            cmt_queue,
  output logic [TAG_W-1:0]              cmt_tag,
  input  logic                          cmt_ready,

  // Entry free, line leaving and node check
  output logic                          free_valid,
  output logic [NODE_W-1:0]             free_node,
  output logic                          pop_valid,
  output logic                          err_return
);

  localparam int BUFFER_ENTRIES = COMMIT_ENTRIES;
  localparam int COUNT_W        = $clog2(BUFFER_ENTRIES + 1);
  localparam int EXPECT_EDGES   = 4;
  localparam int LINE_W         = ADDR_W + BE_W + DATA_W + QUEUE_W + TAG_W;

  typedef struct packed {
    logic [ADDR_W-1:0]  addr;
    logic [BE_W-1:0]    be;
    logic [DATA_W-1:0]  data;
    logic [QUEUE_W-1:0] queue_id;
    logic [TAG_W-1:0]   tag;
  } line_t;

  logic                     merged_valid;
  logic [NODE_W-1:0]        merged_node;
  line_t                    merged_line;

  logic                     line_valid;
  logic [NODE_W-1:0]        line_node;

  logic [EXPECT_EDGES-1:0]  expect_valid;
  logic [NODE_W-1:0]        expect_node [EXPECT_EDGES];

  line_t                    buffer_line [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0] write_slot;
  logic [BUFFER_ENTRIES-1:0] read_slot;
  logic [COUNT_W-1:0]       buffer_count;
  logic                     buffer_empty;

  logic                     leaving;
  line_t                    head_line;

  // ==========================================================================
  // Return and commit buffer
  // ==========================================================================

  // At most one bank returns a line in a cycle, so the buses merge by OR
  always_comb begin
    merged_valid = |ret_valid;
    merged_node  = '0;
    merged_line  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_node = merged_node | ret_node[bank];
      merged_line = merged_line | {ret_addr[bank], ret_be[bank], ret_data[bank], ret_queue[bank], ret_tag[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_valid <= 1'b0;
    end
    else begin
      line_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_node <= merged_node;
  end

  // Every return is registered in the next buffer slot, and the port shows
  // the oldest slot. Eight grant credits cover the eight slots.
  for (genvar slot = 0; slot < BUFFER_ENTRIES; slot++) begin : g_slot
    logic  slot_clk;
    line_t slot_data;

    iwt_clock_gate u_gate (
      .clk         (clk),
      .enable      (merged_valid && write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= merged_line;
    end

    assign buffer_line[slot] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot   <= BUFFER_ENTRIES'(1);
      read_slot    <= BUFFER_ENTRIES'(1);
      buffer_count <= '0;
    end
    else begin
      if (merged_valid) begin
        write_slot <= {write_slot[BUFFER_ENTRIES-2:0], write_slot[BUFFER_ENTRIES-1]};
      end
      if (leaving) begin
        read_slot <= {read_slot[BUFFER_ENTRIES-2:0], read_slot[BUFFER_ENTRIES-1]};
      end
      buffer_count <= buffer_count + COUNT_W'(merged_valid) - COUNT_W'(leaving);
    end
  end

`ifndef SYNTHESIS
  logic check_enable;

  iwt_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (check_enable)
  );

  // Grant credits keep a free slot for every return
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(merged_valid && !leaving && buffer_count == COUNT_W'(BUFFER_ENTRIES)));
    end
  end
`endif

  // ==========================================================================
  // Node check and entry free
  // ==========================================================================

  // The granted node reaches the last stage at the edge that registers its
  // return, four edges after the grant
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      expect_valid <= '0;
      err_return   <= 1'b0;
    end
    else begin
      expect_valid <= {expect_valid[EXPECT_EDGES-2:0], grant_valid};
      err_return   <= (line_valid || expect_valid[EXPECT_EDGES-1])
                   && (line_valid != expect_valid[EXPECT_EDGES-1]
                   || line_node != expect_node[EXPECT_EDGES-1]);
    end
  end

  always_ff @(posedge clk) begin
    expect_node[0] <= grant_node;
    for (int stage = 1; stage < EXPECT_EDGES; stage++) begin
      expect_node[stage] <= expect_node[stage-1];
    end
  end

  // The entry is freed as granted, whatever node came back
  assign free_valid = expect_valid[EXPECT_EDGES-1];
  assign free_node  = expect_node[EXPECT_EDGES-1];

  // ==========================================================================
  // Commit port
  // ==========================================================================

  // The port shows the oldest slot through a select by the registered read
  // pointer, so cmt_ready reaches only the pointer, the count and the valid
  // bit in its own cycle. A line is shown from the edge after the one that
  // wrote its slot, as a port register loaded from the slot would show it.
  assign leaving      = cmt_valid && cmt_ready;
  assign buffer_empty = buffer_count == '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmt_valid <= 1'b0;
      pop_valid <= 1'b0;
    end
    else begin
      cmt_valid <= !buffer_empty && !(leaving && buffer_count == COUNT_W'(1));
      pop_valid <= leaving;
    end
  end

  always_comb begin
    head_line = '0;
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      head_line = head_line | (buffer_line[slot] & {LINE_W{read_slot[slot]}});
    end
  end

  assign cmt_addr  = head_line.addr;
  assign cmt_be    = head_line.be;
  assign cmt_data  = head_line.data;
  assign cmt_queue = head_line.queue_id;
  assign cmt_tag   = head_line.tag;

endmodule
