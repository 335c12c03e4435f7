// ---------------------------------------------------------------------------
// iwt_ingress.sv : D2H port, ingress buffer and entry allocation
// ---------------------------------------------------------------------------

module iwt_ingress
  import iwt_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // D2H port
  input  logic                 d2h_valid,
  input  logic [45:6]          d2h_addr,
  input  logic [BE_W-1:0]      d2h_be,
  input  logic [DATA_W-1:0]    d2h_data,
  input  logic [QUEUE_W-1:0]   d2h_queue,
  input  logic [TAG_W-1:0]     d2h_tag,
  output logic                 d2h_credit,

  // Core state and flip stop
  input  logic                 core_ready,
  input  logic                 ingress_stop,

  // Entry freed by the commit unit
  input  logic                 free_valid,
  input  logic [NODE_W-1:0]    free_node,

  // Write into the banks
  output logic [BANKS-1:0]     ing_valid,
  output logic [ENTRY_W-1:0]   ing_entry,
  output logic [45:6]          ing_addr,
  output logic [BE_W-1:0]      ing_be,
  output logic [DATA_W-1:0]    ing_data,
  output logic [QUEUE_W-1:0]   ing_queue,
  output logic [TAG_W-1:0]     ing_tag,

  // Enqueue into the order unit
  output logic                 enq_valid,
  output logic [NODE_W-1:0]    enq_node,
  output logic [QUEUE_W-1:0]   enq_queue,
  output logic [QUEUE_W-1:0]   enq_queue_next,

  output logic                 err_no_credit
);

  localparam int COUNT_W = $clog2(INGRESS_ENTRIES + 1);
  localparam int FIELDS  = ADDR_W / 2;
  localparam int WRITE_W = ADDR_W + BE_W + DATA_W + QUEUE_W + TAG_W;

  typedef struct packed {
    logic [ADDR_W-1:0]  addr;
    logic [BE_W-1:0]    be;
    logic [DATA_W-1:0]  data;
    logic [QUEUE_W-1:0] queue_id;
    logic [TAG_W-1:0]   tag;
  } write_t;

  logic [COUNT_W-1:0]   return_pending;
  logic                 credit_next;
  logic [COUNT_W-1:0]   sender_credits;
  logic                 accept;

  write_t               port_write;
  write_t               slot_write [INGRESS_ENTRIES];
  write_t               head_write;
  logic [INGRESS_ENTRIES-1:0] write_slot;
  logic [INGRESS_ENTRIES-1:0] read_slot;
  logic [COUNT_W-1:0]   buffer_count;
  logic                 buffer_open;
  logic [ADDR_W-1:0]    head_addr;
  logic [BANK_W-1:0]    head_bank;

  logic [TRACKER_ENTRIES-1:0] free [BANKS];
  logic [TRACKER_ENTRIES-1:0] lowest_onehot [BANKS];
  logic [BANKS-1:0]     has_free;
  logic [ENTRY_W-1:0]   lowest_free [BANKS];
  logic                 allocate;
  logic [BANK_W-1:0]    alloc_bank;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Credits returned, six after reset and one per allocation
  assign credit_next = core_ready && (return_pending != '0 || allocate);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      return_pending <= COUNT_W'(INGRESS_ENTRIES);
      d2h_credit     <= 1'b0;
    end
    else begin
      return_pending <= return_pending + COUNT_W'(allocate) - COUNT_W'(credit_next);
      d2h_credit     <= credit_next;
    end
  end

  // Credits held by the sender: every pulse driven before this cycle, less
  // every write taken. A write that finds none is dropped at the port.
  assign accept = d2h_valid && sender_credits != '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sender_credits <= '0;
      err_no_credit  <= 1'b0;
    end
    else begin
      sender_credits <= sender_credits + COUNT_W'(d2h_credit) - COUNT_W'(accept);
      err_no_credit  <= d2h_valid && sender_credits == '0;
    end
  end

  // ==========================================================================
  // Port registers and ingress buffer
  // ==========================================================================

  // The port registers are the six buffer slots, written in turn. Credits
  // bound the writes in the slice to six, so a slot is always free.
  assign port_write = {d2h_addr, d2h_be, d2h_data, d2h_queue, d2h_tag};

  // The slot under the write pointer loads the port in every cycle in which
  // it is free, whether or not a write is accepted, and only an accepted
  // write moves the pointer on. Its gate's enable so comes from registers
  // alone, because d2h_valid arrives too late for a gate that sees its
  // clock ahead of the tree below it.
  assign buffer_open = buffer_count != COUNT_W'(INGRESS_ENTRIES);

  for (genvar slot = 0; slot < INGRESS_ENTRIES; slot++) begin : g_slot
    logic   slot_clk;
    write_t slot_data;

    iwt_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_open && write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= port_write;
    end

    assign slot_write[slot] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot   <= INGRESS_ENTRIES'(1);
      read_slot    <= INGRESS_ENTRIES'(1);
      buffer_count <= '0;
    end
    else begin
      if (accept) begin
        write_slot <= {write_slot[INGRESS_ENTRIES-2:0], write_slot[INGRESS_ENTRIES-1]};
      end
      if (allocate) begin
        read_slot <= {read_slot[INGRESS_ENTRIES-2:0], read_slot[INGRESS_ENTRIES-1]};
      end
      buffer_count <= buffer_count + COUNT_W'(accept) - COUNT_W'(allocate);
    end
  end

  // Oldest write and its bank
  always_comb begin
    head_write = '0;
    for (int slot = 0; slot < INGRESS_ENTRIES; slot++) begin
      head_write = head_write | (slot_write[slot] & {WRITE_W{read_slot[slot]}});
    end
  end

  assign head_addr = head_write.addr;

  always_comb begin
    head_bank = '0;
    for (int field = 0; field < FIELDS; field++) begin
      head_bank = head_bank ^ head_addr[2*field +: 2];
    end
  end

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  // Lowest free entry of every bank, with a log-depth prefix OR
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [TRACKER_ENTRIES-1:0] above;
      above = free[bank] << 1;
      for (int level = 0; (1 << level) < TRACKER_ENTRIES; level++) begin
        above = above | (above << (1 << level));
      end
      lowest_onehot[bank] = free[bank] & ~above;
      has_free[bank]      = |free[bank];
      lowest_free[bank]   = '0;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        lowest_free[bank] = lowest_free[bank] | (ENTRY_W'(entry) & {ENTRY_W{lowest_onehot[bank][entry]}});
      end
    end
  end

  // Writes leave in arrival order, each into the lowest free entry of its bank
  assign allocate = core_ready && !ingress_stop && buffer_count != '0 && has_free[head_bank];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        free[bank] <= '1;
      end
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (allocate && head_bank == BANK_W'(bank)) begin
          free[bank] <= free[bank] & ~lowest_onehot[bank];
        end
      end
      if (free_valid) begin
        free[free_node[NODE_W-1 -: BANK_W]][free_node[ENTRY_W-1:0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank and enqueue registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ing_valid <= '0;
      enq_valid <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ing_valid[bank] <= allocate && head_bank == BANK_W'(bank);
      end
      enq_valid <= allocate;
    end
  end

  // The bank port registers take a load enable, not a clock gate, because
  // the allocation is decided late in its cycle and a gate's enable is due
  // earlier by the insertion delay of the tree below the gate
  always_ff @(posedge clk) begin
    if (allocate) begin
      alloc_bank <= head_bank;
      ing_entry  <= lowest_free[head_bank];
      ing_addr   <= head_write.addr;
      ing_be     <= head_write.be;
      ing_data   <= head_write.data;
      ing_queue  <= head_write.queue_id;
      ing_tag    <= head_write.tag;
    end
  end

  assign enq_node  = {alloc_bank, ing_entry};
  assign enq_queue = ing_queue;

  // Queue of the oldest write, which an allocation in this cycle puts on
  // enq_queue at the next edge
  assign enq_queue_next = head_write.queue_id;

endmodule
