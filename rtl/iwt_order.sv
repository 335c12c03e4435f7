// ---------------------------------------------------------------------------
// iwt_order.sv : queue order lists, grant and release
// ---------------------------------------------------------------------------

module iwt_order
  import iwt_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst_n,

  // Enqueue and allocation from ingress
  input  logic                             enq_valid,
  input  logic [NODE_W-1:0]                enq_node,
  input  logic [QUEUE_W-1:0]               enq_queue,
  input  logic [BANKS-1:0]                 alloc_valid,

  // Ready events from the banks, registered here
  input  logic [BANKS-1:0]                 ready_valid,
  input  logic [BANKS-1:0][ENTRY_W-1:0]    ready_entry,

  // Grant and release to the banks
  output logic [BANKS-1:0]                 ord_grant_valid,
  output logic [ENTRY_W-1:0]               ord_grant_entry,
  output logic [BANKS-1:0]                 ord_release_valid,
  output logic [ENTRY_W-1:0]               ord_release_entry,

  // Commit unit
  output logic                             grant_valid,
  output logic [NODE_W-1:0]                grant_node,
  input  logic                             pop_valid,

  // Flip sequencer
  input  logic                             flip_broadcast,
  input  logic [BANKS-1:0]                 bank_done,
  output logic [3:0]                       lines_in_flight
);

  localparam int TICKET_W = $clog2(COMMIT_ENTRIES);

  // Ready events
  logic [BANKS-1:0]              ready_valid_r;
  logic [BANKS-1:0][ENTRY_W-1:0] ready_entry_r;
  logic [BANKS-1:0]              ignore;
  logic [BANKS-1:0]              ignore_next;
  logic [BANKS-1:0]              event_valid;
  logic                          flip_window;
  logic [TRACKER_ENTRIES-1:0]    node_ready [BANKS];

  // Queue registers
  logic [NODE_W-1:0]             head_node [QUEUES];
  logic [NODE_W-1:0]             succ_node [QUEUES];
  logic [NODE_W-1:0]             tail_node [QUEUES];
  logic [QUEUES-1:0]             head_valid;
  logic [QUEUES-1:0]             head_ready;
  logic [QUEUES-1:0]             succ_valid;
  logic [QUEUES-1:0]             succ_pending;
  logic [QUEUES-1:0]             succ_ready;
  logic [QUEUES-1:0]             succ_last;
  logic [QUEUES-1:0]             release_sent;
  logic [QUEUES-1:0]             in_flight;
  logic [TICKET_W-1:0]           last_ticket [QUEUES];
  logic [TICKET_W-1:0]           grant_ticket;
  logic [TICKET_W-1:0]           pop_ticket;

  logic [NODE_W-1:0]             head_node_next [QUEUES];
  logic [NODE_W-1:0]             succ_node_next [QUEUES];
  logic [QUEUES-1:0]             head_valid_next;
  logic [QUEUES-1:0]             head_ready_next;
  logic [QUEUES-1:0]             succ_valid_next;
  logic [QUEUES-1:0]             succ_pending_next;
  logic [QUEUES-1:0]             succ_ready_next;
  logic [QUEUES-1:0]             succ_last_next;

  logic [QUEUES-1:0]             event_match [BANKS];
  logic [QUEUES-1:0]             head_hit;
  logic [QUEUES-1:0]             queue_enqueue;
  logic [QUEUES-1:0]             queue_arrive;

  // Queue update, one edge after the grant
  logic [QUEUES-1:0]             offered;
  logic [QUEUES-1:0]             updating;
  logic [QUEUES-1:0]             updating_next;
  logic [NODE_W-1:0]             update_node;
  logic [TICKET_W-1:0]           update_ticket;
  logic                          update_ready;

  // Link reads
  logic                          read_valid_a;
  logic [NODE_W-1:0]             read_node_a;
  logic [QUEUE_W-1:0]            read_queue_a;
  logic                          read_valid_b;
  logic                          read_half_b;
  logic [QUEUE_W-1:0]            read_queue_b;
  logic [NODE_W-1:0]             read_tail_b;
  logic [NODE_W-1:0]             link_node_low;
  logic [NODE_W-1:0]             link_node_high;
  logic [NODE_W-1:0]             link_node;
  logic                          link_is_tail;
  logic                          link_ready_low;
  logic                          link_ready_high;
  logic                          link_ready;
  logic                          issue_from_link;
  logic                          issue_from_succ;

  // Link writes
  logic                          write_enable;
  logic [NODE_W-1:0]             write_tail;

  // Pick, one candidate queue per bank
  logic [QUEUES-1:0]             offer_valid;
  logic [NODE_W-1:0]             offer_node [QUEUES];
  logic [QUEUES-1:0]             event_offer [BANKS];
  logic [QUEUES-1:0]             pick_request [BANKS];
  logic [BANKS-1:0]              ready_found;
  logic [QUEUE_W-1:0]            ready_queue [BANKS];
  logic [QUEUES-1:0]             ready_onehot [BANKS];
  logic [BANKS-1:0]              event_found;
  logic [QUEUE_W-1:0]            event_queue [BANKS];
  logic [QUEUES-1:0]             pick_onehot [BANKS];
  logic [QUEUES-1:0]             rotate_mask [BANKS];
  logic [QUEUES-1:0]             rotate_next [BANKS];
  logic [QUEUE_W-1:0]            pick_queue [BANKS];
  logic [QUEUES-1:0]             candidate_any;
  logic [BANKS-1:0]              candidate_valid;
  logic [QUEUES-1:0]             candidate_onehot [BANKS];
  logic [QUEUE_W-1:0]            candidate_queue [BANKS];

  // Candidate queues' heads and successors, read in the grant cycle
  logic [NODE_W-1:0]             candidate_head [BANKS];
  logic [BANKS-1:0]              candidate_succ_valid;
  logic [BANKS-1:0]              candidate_succ_last;
  logic [NODE_W-1:0]             candidate_succ [BANKS];
  logic [BANKS-1:0]              candidate_enqueue;
  logic [BANKS-1:0]              candidate_arrive;

  // Grant
  logic                          credit_ok;
  logic                          grant_allowed;
  logic [BANKS-1:0]              eligible;
  logic [BANK_W-1:0]             bank_pointer;
  logic [BANKS-1:0]              grant_bank;
  logic                          grant_fire;
  logic [QUEUE_W-1:0]            grant_queue;
  logic [NODE_W-1:0]             grant_head;
  logic                          grant_succ_valid;
  logic                          grant_succ_last;
  logic [NODE_W-1:0]             grant_succ;
  logic                          grant_enqueue;
  logic                          grant_arrive;
  logic [NODE_W-1:0]             grant_next;

  // Release
  logic [QUEUES-1:0]             release_request;
  logic [QUEUES-1:0]             release_pick;
  logic [QUEUES-1:0]             release_send;
  logic [NODE_W-1:0]             release_node;
  logic [BANKS-1:0]              release_bank;

  // Bits above the lowest set bit, as a log-depth prefix OR
  function automatic logic [QUEUES-1:0] above_lowest(input logic [QUEUES-1:0] request);
    logic [QUEUES-1:0] above;
    above = request << 1;
    for (int level = 0; (1 << level) < QUEUES; level++) begin
      above = above | (above << (1 << level));
    end
    return above;
  endfunction

  function automatic logic [QUEUES-1:0] lowest_one(input logic [QUEUES-1:0] request);
    return request & ~above_lowest(request);
  endfunction

  // Index of the lowest set bit of a request twice the queues wide, with
  // its found bit on top. A tree of pairs forms the index directly, so the
  // queue number does not wait for a one-hot and its encoder.
  localparam int ROUND_W = QUEUE_W + 1;

  function automatic logic [ROUND_W:0] lowest_index(input logic [2*QUEUES-1:0] request);
    logic [2*QUEUES-1:0]              found;
    logic [2*QUEUES-1:0][ROUND_W-1:0] index;
    found = request;
    index = '0;
    for (int level = 0; level < ROUND_W; level++) begin
      for (int node = 0; node < (2 * QUEUES) >> (level + 1); node++) begin
        index[node] = found[2*node] ? index[2*node] : index[2*node+1] | ROUND_W'(1 << level);
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [QUEUES-1:0] queues_above(input logic [QUEUE_W-1:0] queue);
    return ({QUEUES{1'b1}} << queue) << 1;
  endfunction

  typedef struct packed {
    logic [NODE_W-1:0] head_node;
    logic [NODE_W-1:0] succ_node;
    logic              head_valid;
    logic              head_ready;
    logic              succ_valid;
    logic              succ_pending;
    logic              succ_ready;
    logic              succ_last;
  } queue_t;

  // Enqueue: a new node fills the first register that has no node coming,
  // and otherwise only its predecessor's row
  function automatic queue_t enqueue_into(input queue_t state, input logic [NODE_W-1:0] node);
    queue_t result;
    result           = state;
    result.succ_last = 1'b0;
    if (!state.head_valid) begin
      result.head_valid = 1'b1;
      result.head_node  = node;
      result.head_ready = 1'b0;
    end
    else if (!state.succ_valid && !state.succ_pending) begin
      result.succ_valid = 1'b1;
      result.succ_node  = node;
      result.succ_ready = 1'b0;
      result.succ_last  = 1'b1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Ready events and flip window
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_valid_r <= '0;
    end
    else begin
      ready_valid_r <= ready_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_entry_r <= ready_entry;
  end

  // Events of a bank are dropped from the broadcast up to and including the
  // cycle of its flp_done, because the bank reports every entry that is
  // still ready again after it.
  assign ignore_next = flip_broadcast ? '1 : ignore & ~bank_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ignore <= '0;
    end
    else begin
      ignore <= ignore_next;
    end
  end

  // Events in the broadcast cycle itself are not dropped here, because the
  // broadcast clears every ready bit that they could set, and no grant
  // follows before the last flp_done
  assign flip_window = flip_broadcast || |ignore;
  assign event_valid = ready_valid_r & ~ignore;

  // The head compare of every queue takes the events from copies of their
  // registers, one copy for each group of EVENT_GROUP queues, so that no
  // event register drives the compares of all queues across the unit. A
  // copy's valid bits are loaded with the events that the next cycle keeps,
  // and equal event_valid. Each copy is a register of its own generate
  // block, since registers of one array become one memory in synthesis and
  // equal copies are then merged.
  localparam int EVENT_GROUP  = 8;
  localparam int EVENT_COPIES = QUEUES / EVENT_GROUP;

  logic [BANKS-1:0]              event_valid_copy [EVENT_COPIES];
  logic [BANKS-1:0][ENTRY_W-1:0] event_entry_copy [EVENT_COPIES];

  for (genvar copy = 0; copy < EVENT_COPIES; copy++) begin : g_event_copy
    logic [BANKS-1:0]              valid;
    logic [BANKS-1:0][ENTRY_W-1:0] entry;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid <= '0;
      end
      else begin
        valid <= ready_valid & ~ignore_next;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      entry <= ready_entry;
    end

    assign event_valid_copy[copy] = valid;
    assign event_entry_copy[copy] = entry;
  end

  // Event of this cycle for a node
  function automatic logic event_hit(input logic [BANKS-1:0]              valid,
                                     input logic [BANKS-1:0][ENTRY_W-1:0] entry,
                                     input logic [NODE_W-1:0]             node);
    logic [BANK_W-1:0] bank;
    bank = node[NODE_W-1 -: BANK_W];
    return valid[bank] && entry[bank] == node[ENTRY_W-1:0];
  endfunction

  // Heads named by the events. A node is the head of one queue at most, so
  // every bank's event matches one queue at most.
  always_comb begin
    head_hit = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        event_match[bank][queue] = event_valid_copy[queue / EVENT_GROUP][bank] && head_valid[queue]
                                && head_node[queue] == {BANK_W'(bank), event_entry_copy[queue / EVENT_GROUP][bank]};
      end
      head_hit = head_hit | event_match[bank];
    end
  end

  // Ready bit of every node, looked up when the node reaches the head or
  // successor register. An enqueue clears the bit of the node's last use.
  always_ff @(posedge clk) begin
    if (!core_rst_n || flip_broadcast) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        node_ready[bank] <= '0;
      end
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (event_valid[bank]) begin
          node_ready[bank][ready_entry_r[bank]] <= 1'b1;
        end
      end
      if (enq_valid) begin
        node_ready[enq_node[NODE_W-1 -: BANK_W]][enq_node[ENTRY_W-1:0]] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Link register files
  // ==========================================================================

  // Nodes of banks 0 and 1 in the low file, banks 2 and 3 in the high file
  iwt_regfile_link u_links_low (
    .clk          (clk),
    .write_enable (write_enable && !write_tail[NODE_W-1]),
    .write_row    (write_tail[NODE_W-2:0]),
    .write_node   (enq_node),
    .read_enable  (read_valid_a && !read_node_a[NODE_W-1]),
    .read_row     (read_node_a[NODE_W-2:0]),
    .read_node    (link_node_low)
  );

  iwt_regfile_link u_links_high (
    .clk          (clk),
    .write_enable (write_enable && write_tail[NODE_W-1]),
    .write_row    (write_tail[NODE_W-2:0]),
    .write_node   (enq_node),
    .read_enable  (read_valid_a && read_node_a[NODE_W-1]),
    .read_row     (read_node_a[NODE_W-2:0]),
    .read_node    (link_node_high)
  );

  // An enqueue writes the row of the old tail. The row of a granted single
  // node may be written too, which is harmless because a row is followed
  // only for a node that is not its queue's tail.
  assign write_tail   = tail_node[enq_queue];
  assign write_enable = enq_valid && head_valid[enq_queue];

  // Row read data, one edge after the read. A row always lands in the
  // successor register, because every read starts at a grant for the node
  // that becomes the head at the next edge.
  assign link_node    = read_half_b ? link_node_high : link_node_low;
  assign link_is_tail = read_half_b ? link_node_high == read_tail_b : link_node_low == read_tail_b;

  // Each file's row looks up its ready bit on its own and the half read
  // picks the result, so that the row of the file at the far end of the
  // unit does not cross it before the lookup.
  assign link_ready_low  = node_ready[link_node_low[NODE_W-1 -: BANK_W]][link_node_low[ENTRY_W-1:0]]
                        || event_hit(event_valid, ready_entry_r, link_node_low);
  assign link_ready_high = node_ready[link_node_high[NODE_W-1 -: BANK_W]][link_node_high[ENTRY_W-1:0]]
                        || event_hit(event_valid, ready_entry_r, link_node_high);
  assign link_ready      = read_half_b ? link_ready_high : link_ready_low;

  // Queues named by this cycle's enqueue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_enqueue[queue] = enq_valid && enq_queue == QUEUE_W'(queue);
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  // Every bank has a round-robin picker over the queues whose head lies in
  // that bank and was ready at the last edge. The four candidates of this
  // cycle are left out. A queue whose grant is applied in this cycle offers
  // its successor instead of the head that it loses at the next edge.
  //
  // The queues that hold a candidate are registered with the candidates
  // themselves. A picker's one-hot is zero exactly when its bank takes no
  // candidate, so the register equals the candidates' one-hots under their
  // valid bits, and the pick starts from a register of its own queue in
  // place of the four valid bits' fan-out to every queue.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_any <= '0;
    end
    else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic picked;
        picked = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          picked = picked | pick_onehot[bank][queue];
        end
        candidate_any[queue] <= picked;
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (updating[queue]) begin
        offer_valid[queue] = succ_valid[queue] && succ_ready[queue];
        offer_node[queue]  = succ_node[queue];
      end
      else begin
        offer_valid[queue] = head_valid[queue]
                          && head_ready[queue]
                          && !candidate_any[queue];
        offer_node[queue]  = head_node[queue];
      end
    end
  end

  // A head named by an event of this cycle is taken ahead of the picker's
  // choice, so that the event compare does not reach the pickers. The
  // rotation moves only with the picker's own choice.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      event_offer[bank] = event_match[bank] & ~candidate_any & ~updating;
    end
  end

  // The queues above the last choice come first, then all queues in order.
  // The queue number comes from the index tree, and the one-hot is decoded
  // from the number.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ROUND_W:0] lowest;
      for (int queue = 0; queue < QUEUES; queue++) begin
        pick_request[bank][queue] = offer_valid[queue]
                                 && offer_node[queue][NODE_W-1 -: BANK_W] == BANK_W'(bank);
      end
      lowest             = lowest_index({pick_request[bank], pick_request[bank] & rotate_mask[bank]});
      ready_found[bank]  = lowest[ROUND_W];
      ready_queue[bank]  = lowest[QUEUE_W-1:0];
      ready_onehot[bank] = ready_found[bank] ? QUEUES'(1) << ready_queue[bank] : '0;
      rotate_next[bank]  = queues_above(ready_queue[bank]);

      event_found[bank] = |event_offer[bank];
      event_queue[bank] = '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        event_queue[bank] = event_queue[bank] | (QUEUE_W'(queue) & {QUEUE_W{event_offer[bank][queue]}});
      end

      if (event_found[bank]) begin
        pick_onehot[bank] = event_offer[bank];
        pick_queue[bank]  = event_queue[bank];
      end
      else begin
        pick_onehot[bank] = ready_onehot[bank];
        pick_queue[bank]  = ready_queue[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_valid <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rotate_mask[bank] <= '0;
      end
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        candidate_valid[bank] <= ready_found[bank] || event_found[bank];
        if (ready_found[bank] && !event_found[bank]) begin
          rotate_mask[bank] <= rotate_next[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate_onehot[bank] <= pick_onehot[bank];
      candidate_queue[bank]  <= pick_queue[bank];
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // A line that leaves the commit port in this cycle returns its credit now
  assign credit_ok     = lines_in_flight < 4'(COMMIT_ENTRIES) || pop_valid;
  assign grant_allowed = credit_ok && !flip_window;

  // A candidate waits when its bank took an allocation at the last edge,
  // because the bank's buffer read would meet that write
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      eligible[bank] = candidate_valid[bank] && !alloc_valid[bank];
    end
  end

  // The banks' candidates take turns, from the bank after the last grant
  always_comb begin
    logic [BANK_W-1:0] bank;
    logic              found;
    grant_bank = '0;
    found      = 1'b0;
    for (int offset = 0; offset < BANKS; offset++) begin
      bank = bank_pointer + BANK_W'(offset);
      if (!found && eligible[bank]) begin
        grant_bank[bank] = grant_allowed;
        found            = 1'b1;
      end
    end
  end

  assign grant_fire = |grant_bank;

  // Each candidate's head and successor are read from the queue registers
  // by the candidate's own one-hot, apart from the grant decision, so that
  // the grant only selects among four. The head read here is the node
  // picked, because a queue in its update cycle offers the successor that
  // becomes its head at the pick edge, and any other queue its head.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate_head[bank] = '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        candidate_head[bank] = candidate_head[bank] | (head_node[queue] & {NODE_W{candidate_onehot[bank][queue]}});
      end
      candidate_succ_valid[bank] = |(candidate_onehot[bank] & succ_valid);
      candidate_succ_last[bank]  = |(candidate_onehot[bank] & succ_last);
      candidate_succ[bank]       = '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        candidate_succ[bank] = candidate_succ[bank] | (succ_node[queue] & {NODE_W{candidate_onehot[bank][queue]}});
      end
      candidate_enqueue[bank] = enq_valid && enq_queue == candidate_queue[bank];
      candidate_arrive[bank]  = read_valid_b && read_queue_b == candidate_queue[bank];
    end
  end

  always_comb begin
    grant_queue      = '0;
    grant_head       = '0;
    grant_succ_valid = 1'b0;
    grant_succ_last  = 1'b0;
    grant_succ       = '0;
    grant_enqueue    = 1'b0;
    grant_arrive     = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_queue      = grant_queue | (candidate_queue[bank] & {QUEUE_W{grant_bank[bank]}});
      grant_head       = grant_head | (candidate_head[bank] & {NODE_W{grant_bank[bank]}});
      grant_succ_valid = grant_succ_valid | (candidate_succ_valid[bank] && grant_bank[bank]);
      grant_succ_last  = grant_succ_last | (candidate_succ_last[bank] && grant_bank[bank]);
      grant_succ       = grant_succ | (candidate_succ[bank] & {NODE_W{grant_bank[bank]}});
      grant_enqueue    = grant_enqueue | (candidate_enqueue[bank] && grant_bank[bank]);
      grant_arrive     = grant_arrive | (candidate_arrive[bank] && grant_bank[bank]);
    end
  end

  // The node that becomes the head at the next edge: the successor, else the
  // row or the enqueue that fills the successor register in this cycle
  always_comb begin
    if (grant_succ_valid) begin
      grant_next = grant_succ;
    end
    else if (grant_arrive) begin
      grant_next = link_node;
    end
    else begin
      grant_next = enq_node;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_pointer    <= '0;
      ord_grant_valid <= '0;
      grant_valid     <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_bank[bank]) begin
          bank_pointer <= BANK_W'(bank + 1);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        ord_grant_valid[bank] <= grant_bank[bank];
      end
      grant_valid <= grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    grant_node <= grant_head;
  end

  assign ord_grant_entry = grant_node[ENTRY_W-1:0];

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // The grant is registered as one update bit a queue, set for the granted
  // bank's candidate queue. In the next cycle that queue applies its own
  // update from the bit.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      updating_next[queue] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        updating_next[queue] = updating_next[queue] | (candidate_onehot[bank][queue] && grant_bank[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      offered  <= '0;
      updating <= '0;
    end
    else begin
      offered  <= candidate_any;
      updating <= updating_next;
    end
  end

  always_ff @(posedge clk) begin
    update_node   <= grant_next;
    update_ticket <= grant_ticket;
  end


  // Events are not compared against the successor register, so the new
  // head looks up its node's ready bit and this cycle's events.
  assign update_ready = node_ready[update_node[NODE_W-1 -: BANK_W]][update_node[ENTRY_W-1:0]]
                     || event_hit(event_valid, ready_entry_r, update_node);

  // ==========================================================================
  // Link read issue
  // ==========================================================================

  // A grant reads the row of the node that becomes the head, unless that
  // node stays the tail: the successor, or the row arriving in the grant
  // cycle. An enqueue in the grant cycle makes that node's row worth
  // reading. The row arrives in the earliest cycle of the queue's next
  // grant, so no row is on its way at an update and the read port is free
  // for every grant.
  assign issue_from_succ = grant_succ_valid && (!grant_succ_last || grant_enqueue);
  assign issue_from_link = grant_arrive && (!link_is_tail || grant_enqueue);

  // The queue that a row arrives for, and that queue's tail as it stands in
  // the arrival cycle, are registered with the read. Each queue then sees
  // the row arrive from its own register bit, and the tail compare needs no
  // mux over the queues.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
      queue_arrive <= '0;
    end
    else begin
      read_valid_a <= issue_from_succ || issue_from_link;
      read_valid_b <= read_valid_a;
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_arrive[queue] <= read_valid_a && read_queue_a == QUEUE_W'(queue);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_node_a  <= grant_next;
    read_queue_a <= grant_queue;
    read_half_b  <= read_node_a[NODE_W-1];
    read_queue_b <= read_queue_a;
    if (enq_valid && enq_queue == read_queue_a) begin
      read_tail_b <= enq_node;
    end
    else begin
      read_tail_b <= tail_node[read_queue_a];
    end
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  // A queue holds its head and the head's successor in registers. Further
  // nodes are reached through the link rows. A head that is not the tail
  // always has its successor in the register or on its way from a read.
  // Both outcomes are formed first and the queue's own update bit picks one.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_t current;
      queue_t kept;
      queue_t taken;
      queue_t next;
      current = {head_node[queue], succ_node[queue], head_valid[queue], head_ready[queue],
                 succ_valid[queue], succ_pending[queue], succ_ready[queue], succ_last[queue]};

      // Not updated
      kept            = current;
      kept.head_ready = head_ready[queue] || head_hit[queue];
      if (queue_arrive[queue]) begin
        kept.succ_valid   = 1'b1;
        kept.succ_pending = 1'b0;
        kept.succ_node    = link_node;
        kept.succ_ready   = link_ready;
        kept.succ_last    = link_is_tail;
      end

      // Granted at the last edge: the successor moves into the head, and the
      // read of its row started at that edge unless it is the tail
      taken              = current;
      taken.head_valid   = succ_valid[queue];
      taken.head_node    = succ_node[queue];
      taken.head_ready   = succ_ready[queue] || update_ready;
      taken.succ_valid   = 1'b0;
      taken.succ_pending = succ_valid[queue] && !succ_last[queue];

      if (queue_enqueue[queue]) begin
        kept  = enqueue_into(kept, enq_node);
        taken = enqueue_into(taken, enq_node);
      end

      next = updating[queue] ? taken : kept;
      if (flip_broadcast) begin
        next.head_ready = 1'b0;
        next.succ_ready = 1'b0;
      end

      head_node_next[queue]    = next.head_node;
      succ_node_next[queue]    = next.succ_node;
      head_valid_next[queue]   = next.head_valid;
      head_ready_next[queue]   = next.head_ready;
      succ_valid_next[queue]   = next.succ_valid;
      succ_pending_next[queue] = next.succ_pending;
      succ_ready_next[queue]   = next.succ_ready;
      succ_last_next[queue]    = next.succ_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid   <= '0;
      head_ready   <= '0;
      succ_valid   <= '0;
      succ_pending <= '0;
      succ_ready   <= '0;
      succ_last    <= '0;
    end
    else begin
      head_valid   <= head_valid_next;
      head_ready   <= head_ready_next;
      succ_valid   <= succ_valid_next;
      succ_pending <= succ_pending_next;
      succ_ready   <= succ_ready_next;
      succ_last    <= succ_last_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      head_node[queue] <= head_node_next[queue];
      succ_node[queue] <= succ_node_next[queue];
      if (queue_enqueue[queue]) begin
        tail_node[queue] <= enq_node;
      end
    end
  end

  // ==========================================================================
  // Grants in flight
  // ==========================================================================

  // Lines leave the commit port in grant order, so a queue has no line in
  // flight once the line of its last grant ticket has left. The queue takes
  // its ticket with its update.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lines_in_flight <= '0;
      grant_ticket    <= '0;
      pop_ticket      <= '0;
      in_flight       <= '0;
    end
    else begin
      lines_in_flight <= lines_in_flight + 4'(grant_fire) - 4'(pop_valid);
      grant_ticket    <= grant_ticket + TICKET_W'(grant_fire);
      pop_ticket      <= pop_ticket + TICKET_W'(pop_valid);
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (updating[queue]) begin
          in_flight[queue] <= 1'b1;
        end
        else if (pop_valid && last_ticket[queue] == pop_ticket) begin
          in_flight[queue] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (updating[queue]) begin
        last_ticket[queue] <= update_ticket;
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // A head that is not ready, with every earlier write of its queue gone
  // from the commit port, is released once. The flags are cleared while a
  // flip is between its broadcast and the last flp_done, so every such head
  // is released again after it, and no release leaves in that window.
  //
  // A queue that was a candidate at the last edge is left out: if it was
  // granted it still shows the granted head, and otherwise its head is
  // ready. The ready bit is taken from the last edge alone, to keep the
  // event compare out of the release pick, so a head that becomes ready in
  // this cycle may be released as well. The bank ignores a release for an
  // entry that is not held.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      release_request[queue] = head_valid[queue]
                            && !head_ready[queue]
                            && !in_flight[queue]
                            && !release_sent[queue]
                            && !offered[queue];
    end
  end

  // The lowest request is picked one edge before its message and sent if
  // its queue still requests then. A request that stands in two
  // consecutive cycles names the same head, because a valid head moves only
  // at an update and a queue in its update cycle does not request. The
  // picked queue is left out of the next pick.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_pick <= '0;
    end
    else begin
      release_pick <= lowest_one(release_request & ~release_pick);
    end
  end

  assign release_send = release_pick & release_request;

  always_comb begin
    release_node = '0;
    release_bank = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      release_node = release_node | (head_node[queue] & {NODE_W{release_send[queue]}});
      for (int bank = 0; bank < BANKS; bank++) begin
        release_bank[bank] = release_bank[bank]
                          | (release_send[queue] && head_node[queue][NODE_W-1 -: BANK_W] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flip_window) begin
      release_sent <= '0;
    end
    else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (release_send[queue]) begin
          release_sent[queue] <= 1'b1;
        end
        else if (updating[queue]) begin
          release_sent[queue] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flip_window) begin
      ord_release_valid <= '0;
    end
    else begin
      ord_release_valid <= release_bank;
    end
  end

  always_ff @(posedge clk) begin
    ord_release_entry <= release_node[ENTRY_W-1:0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic check_enable;

  iwt_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (check_enable)
  );

  // A candidate's head stays in place until its queue is granted, one cycle
  // starts one row read at most, and an event names the head of one queue
  // at most
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!grant_fire || (head_valid[grant_queue] && head_node[grant_queue] == grant_head));
      assert (!(issue_from_succ && issue_from_link));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert ($onehot0(event_match[bank]));
      end
    end
  end

  // A valid candidate's head, read in the grant cycle, is the node that its
  // picker chose at the last edge
  logic [NODE_W-1:0] picked_node [BANKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      picked_node[bank] <= event_found[bank] ? {BANK_W'(bank), ready_entry_r[bank]} : offer_node[ready_queue[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!candidate_valid[bank] || candidate_head[bank] == picked_node[bank]);
      end
    end
  end

  // The registered update bit equals its direct form from the registered
  // grant and the queue's head of the same cycle
  logic [BANKS-1:0] granted_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      granted_bank <= '0;
    end
    else begin
      granted_bank <= grant_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        assert (updating[queue] == (offered[queue] && granted_bank[head_node[queue][NODE_W-1 -: BANK_W]]));
      end
    end
  end

  // A picked release's queue has not yet sent its release, so no head is
  // released twice between flips
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(|(release_pick & release_sent)));
    end
  end

  // Every copy of the event registers equals the events of its cycle
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int copy = 0; copy < EVENT_COPIES; copy++) begin
        assert (event_valid_copy[copy] == event_valid);
        assert (event_entry_copy[copy] == ready_entry_r);
      end
    end
  end

  // The registered candidate queues equal the candidates' one-hots under
  // their valid bits
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic direct;
        direct = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          direct = direct | (candidate_onehot[bank][queue] && candidate_valid[bank]);
        end
        assert (candidate_any[queue] == direct);
      end
    end
  end

  // A queue that applies its grant is not a candidate, has no row on the
  // way, and moves the node that the grant took as the new head
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (updating[queue]) begin
          assert (!candidate_any[queue] && !succ_pending[queue] && !queue_arrive[queue]);
          assert (!succ_valid[queue] || succ_node[queue] == update_node);
        end
      end
    end
  end
`endif

endmodule
