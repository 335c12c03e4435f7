// ---------------------------------------------------------------------------
// iwt_order.sv : queue order lists, grant and release
// ---------------------------------------------------------------------------

module iwt_order
  import iwt_pkg::*;
(
  input  logic                             clk,

  // Core reset copies of the ready events, the pickers and the lists
  input  logic                             event_rst_n,
  input  logic                             grant_rst_n,
  input  logic                             queue_rst_n,

  // Enqueue and allocation from ingress
  input  logic                             enq_valid,
  input  logic [NODE_W-1:0]                enq_node,
  input  logic [QUEUE_W-1:0]               enq_queue,
  input  logic [QUEUE_W-1:0]               enq_queue_next,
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
  localparam int LOOK_NODES = 4;
  localparam int COUNT_W    = 3;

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
  logic [NODE_W-1:0]             before_tail_node [QUEUES];
  logic [QUEUES-1:0]             head_valid;
  logic [QUEUES-1:0]             head_ready;
  logic [QUEUES-1:0]             succ_valid;
  logic [QUEUES-1:0]             succ_pending;
  logic [QUEUES-1:0]             succ_ready;
  logic [QUEUES-1:0]             succ_last;
  logic [QUEUES-1:0]             before_tail_valid;
  logic [QUEUES-1:0]             before_tail_live;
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
  logic [QUEUES-1:0]             enq_onehot;
  logic                          enq_same;
  logic [QUEUES-1:0]             queue_arrive;
  logic [QUEUES-1:0]             queue_empty;

  // Queue update, one edge after the grant
  logic [QUEUES-1:0]             offered;
  logic [QUEUES-1:0]             updating;
  logic [QUEUES-1:0]             updating_next;
  logic [NODE_W-1:0]             update_node;
  logic [TICKET_W-1:0]           update_ticket;
  logic                          update_ready;
  logic                          update_ready_next;
  logic                          update_event;
  logic [BANKS-1:0]              next_event;

  // Look-ahead of the queue granted last
  logic [QUEUE_W-1:0]            look_queue;
  logic [QUEUES-1:0]             look_onehot;
  logic [LOOK_NODES-1:0][NODE_W-1:0] look_node;
  logic [COUNT_W-1:0]            look_count;
  logic                          look_last;
  logic                          look_ready;
  logic                          look_updating;
  logic                          look_pop;
  logic                          look_enqueue;
  logic                          look_head_valid;
  logic                          look_succ_valid;
  logic                          look_succ_pending;
  logic                          look_succ_last;
  logic [NODE_W-1:0]             look_succ_node;
  logic                          look_pending_after;
  logic                          look_occupied_after;
  logic                          look_succ_after;
  logic [LOOK_NODES-1:0][NODE_W-1:0] look_node_next;
  logic [COUNT_W-1:0]            look_count_next;
  logic                          look_last_next;
  logic [NODE_W-1:0]             look_known_next;
  logic                          look_move;
  logic                          enqueue_into_registers;
  logic                          enqueue_into_look;
  logic                          enqueue_rows_only;

  // Link reads
  logic                          read_valid_a;
  logic [NODE_W-1:0]             read_node_a;
  logic [QUEUE_W-1:0]            read_queue_a;
  logic                          read_valid_b;
  logic                          read_byte_b;
  logic [QUEUE_W-1:0]            read_queue_b;
  logic                          read_current_b;
  logic [NODE_W-1:0]             read_tail_b;
  logic                          read_enqueue_b;
  logic [2*NODE_W-1:0]           next_pair;
  logic [2*NODE_W-1:0]           skip_pair;
  logic [NODE_W-1:0]             row_next;
  logic [NODE_W-1:0]             row_skip;
  logic                          row_skip_valid;
  logic                          row_next_last;
  logic                          row_tail;
  logic                          row_current;
  logic                          row_fills_succ;
  logic                          row_next_ready;
  logic                          read_from_grant;
  logic                          read_from_look;
  logic                          read_start;

  // Link writes
  logic                          next_write;
  logic                          skip_write;
  logic [NODE_W-1:0]             write_tail;
  logic [NODE_W-1:0]             write_before_tail;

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
  logic [QUEUES-1:0]             final_onehot [BANKS];
  logic [QUEUES-1:0]             candidate_any;
  logic [BANKS-1:0]              candidate_valid;
  logic [BANKS-1:0]              candidate_successor;
  logic [QUEUES-1:0]             candidate_onehot [BANKS];
  logic [QUEUE_W-1:0]            candidate_queue [BANKS];
  logic [NODE_W-1:0]             successor_node;

  // Candidates' nodes and the nodes after them, read in the grant cycle
  logic [NODE_W-1:0]             candidate_node [BANKS];
  logic [BANKS-1:0]              candidate_look;
  logic [BANKS-1:0]              candidate_succ_valid;
  logic [BANKS-1:0]              candidate_succ_last;
  logic [BANKS-1:0]              candidate_succ_ready;
  logic [NODE_W-1:0]             candidate_succ [BANKS];
  logic [BANKS-1:0]              candidate_enqueue;
  logic [BANKS-1:0]              candidate_arrive;
  logic [BANKS-1:0]              candidate_next_valid;
  logic [NODE_W-1:0]             candidate_next [BANKS];
  logic [BANKS-1:0]              candidate_next_ready;
  logic [BANKS-1:0]              candidate_offer;
  logic [NODE_W-1:0]             candidate_offer_node [BANKS];
  logic [BANKS-1:0]              candidate_read;

  // Model of each bank's write buffer
  logic [1:0]                    model_count [BANKS];
  logic [1:0]                    model_age [BANKS][2];
  logic [BANKS-1:0]              model_allows;

  // Grant
  logic                          credit_ok;
  logic                          grant_allowed;
  logic [BANKS-1:0]              eligible;
  logic [BANK_W-1:0]             bank_pointer;
  logic [BANK_W-1:0]             grant_start;
  logic [BANKS-1:0]              bank_marked;
  logic [BANKS-1:0]              grant_bank;
  logic                          grant_fire;
  logic                          grant_successor;
  logic [QUEUE_W-1:0]            grant_queue;
  logic [QUEUES-1:0]             grant_onehot;
  logic [NODE_W-1:0]             grant_head;
  logic                          grant_offer;
  logic [NODE_W-1:0]             grant_offer_node;
  logic [NODE_W-1:0]             grant_next;
  logic                          successor_pick;
  logic [BANKS-1:0]              successor_here;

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

  function automatic logic [BANK_W-1:0] bank_of(input logic [NODE_W-1:0] node);
    return node[NODE_W-1 -: BANK_W];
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
  // and otherwise only its predecessor's rows or the look-ahead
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

  // A row that reaches a pending successor register fills it with its next
  // node
  function automatic queue_t row_into(input queue_t state, input logic [NODE_W-1:0] node,
                                      input logic ready, input logic last);
    queue_t result;
    result = state;
    if (state.succ_pending) begin
      result.succ_valid   = 1'b1;
      result.succ_pending = 1'b0;
      result.succ_node    = node;
      result.succ_ready   = ready;
      result.succ_last    = last;
    end
    return result;
  endfunction

  // ==========================================================================
  // Ready events and flip window
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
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
    if (!event_rst_n) begin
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
      if (!event_rst_n) begin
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
    if (!event_rst_n || flip_broadcast) begin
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

  // Ready bits as this cycle's events leave them. A lookup of a node's
  // ready bit and the compare with the events so become one select.
  logic [BANKS-1:0][TRACKER_ENTRIES-1:0] node_ready_now;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      node_ready_now[bank] = node_ready[bank]
                           | (TRACKER_ENTRIES'(event_valid[bank]) << ready_entry_r[bank]);
    end
  end

  // A node's number is its bit in the ready bits of all banks, bank above entry
  function automatic logic ready_of(input logic [BANKS*TRACKER_ENTRIES-1:0] ready,
                                    input logic [NODE_W-1:0]                 node);
    return ready[node];
  endfunction

  // ==========================================================================
  // Link register files
  // ==========================================================================

  // The next file holds the successor of every node and the skip file the
  // node after that, so one row read of both gives the two nodes that
  // follow the node read
  iwt_regfile_link u_links_next (
    .clk          (clk),
    .write_enable (next_write),
    .write_row    (write_tail[NODE_W-2:0]),
    .write_byte   (write_tail[NODE_W-1]),
    .write_node   (enq_node),
    .read_enable  (read_valid_a),
    .read_row     (read_node_a[NODE_W-2:0]),
    .read_pair    (next_pair)
  );

  iwt_regfile_link u_links_skip (
    .clk          (clk),
    .write_enable (skip_write),
    .write_row    (write_before_tail[NODE_W-2:0]),
    .write_byte   (write_before_tail[NODE_W-1]),
    .write_node   (enq_node),
    .read_enable  (read_valid_a),
    .read_row     (read_node_a[NODE_W-2:0]),
    .read_pair    (skip_pair)
  );

  // The enqueue's queue as a one-hot, and the write port's rows, are
  // registered one edge ahead from the ingress unit's oldest write. They are
  // loaded in every cycle and used only under enq_valid, when they equal
  // the decode of enq_queue and that queue's tail registers. enq_queue so
  // reaches neither the link files nor the enables of the tail registers.
  assign enq_same = enq_valid && enq_queue == enq_queue_next;

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      enq_onehot[queue] <= enq_queue_next == QUEUE_W'(queue);
    end
    write_tail        <= enq_same ? enq_node : tail_node[enq_queue_next];
    write_before_tail <= enq_same ? tail_node[enq_queue_next] : before_tail_node[enq_queue_next];
  end

  assign queue_enqueue = enq_onehot & {QUEUES{enq_valid}};

  // A queue takes an enqueue as empty when its only node was granted at the
  // last edge, and the tail's predecessor is no longer followed once it is
  // the node granted at the last edge
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_empty[queue]      = !head_valid[queue] || (updating[queue] && !succ_valid[queue]);
      before_tail_live[queue] = before_tail_valid[queue]
                             && !(updating[queue] && before_tail_node[queue] == head_node[queue]);
    end
  end

  // An enqueue writes the next row of the old tail and the skip row of the
  // node before it
  assign next_write = enq_valid && |(enq_onehot & ~queue_empty);
  assign skip_write = enq_valid && |(enq_onehot & before_tail_live);

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      before_tail_valid <= '0;
    end
    else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (queue_enqueue[queue]) begin
          before_tail_valid[queue] <= !queue_empty[queue];
        end
        else if (!before_tail_live[queue]) begin
          before_tail_valid[queue] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue_enqueue[queue]) begin
        before_tail_node[queue] <= tail_node[queue];
        tail_node[queue]        <= enq_node;
      end
    end
  end

  // Row data, one edge after the read. The next node is always valid, and
  // the skip node unless the next one was the tail when the files read.
  // Both byte lanes are compared with the tail, and the byte select picks
  // the result, so the compares do not wait for the select.
  logic next_tail_low;
  logic next_tail_high;
  logic skip_tail_low;
  logic skip_tail_high;

  assign next_tail_low  = next_pair[NODE_W-1:0] == read_tail_b;
  assign next_tail_high = next_pair[2*NODE_W-1:NODE_W] == read_tail_b;
  assign skip_tail_low  = skip_pair[NODE_W-1:0] == read_tail_b;
  assign skip_tail_high = skip_pair[2*NODE_W-1:NODE_W] == read_tail_b;

  assign row_next       = read_byte_b ? next_pair[2*NODE_W-1:NODE_W] : next_pair[NODE_W-1:0];
  assign row_skip       = read_byte_b ? skip_pair[2*NODE_W-1:NODE_W] : skip_pair[NODE_W-1:0];
  assign row_skip_valid = !(read_byte_b ? next_tail_high : next_tail_low);
  assign row_next_last  = !row_skip_valid && !read_enqueue_b;
  assign row_tail       = (!row_skip_valid || (read_byte_b ? skip_tail_high : skip_tail_low))
                       && !read_enqueue_b
                       && !(enq_valid && enq_queue == read_queue_b);
  assign row_current    = read_valid_b && read_current_b;

  // Each byte lane looks up its own ready bit and the byte select picks the
  // result, as for the nodes themselves
  logic next_ready_low;
  logic next_ready_high;

  assign next_ready_low  = ready_of(node_ready_now, next_pair[NODE_W-1:0]);
  assign next_ready_high = ready_of(node_ready_now, next_pair[2*NODE_W-1:NODE_W]);
  assign row_next_ready  = read_byte_b ? next_ready_high : next_ready_low;

  // ==========================================================================
  // Pick
  // ==========================================================================

  // Every bank has a round-robin picker over the queues whose offered node
  // lies in that bank and was ready at the last edge. The four candidates of
  // this cycle are left out. A queue whose grant is applied in this cycle
  // offers its successor instead of the head that it loses at the next edge.
  //
  // The queues that hold a candidate are registered with the candidates
  // themselves. A picker's one-hot is zero exactly when its bank takes no
  // candidate, so the register equals the candidates' one-hots under their
  // valid bits, and the pick starts from a register of its own queue in
  // place of the four valid bits' fan-out to every queue.
  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      candidate_any <= '0;
    end
    else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic picked;
        picked = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          picked = picked | final_onehot[bank][queue];
        end
        candidate_any[queue] <= picked;
      end
    end
  end

  // Events are not compared against the successor register, so the node
  // that becomes the head at the update takes its ready bit from the grant
  // cycle and this cycle's events. The compare with this cycle's events is
  // made in the grant cycle and registered as update_event (queue update).

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (updating[queue]) begin
        offer_valid[queue] = succ_valid[queue]
                          && (succ_ready[queue] || update_ready || update_event)
                          && !candidate_any[queue];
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
  // The queue number comes from the index tree. The one-hot and the next
  // mask come from prefix ORs of both rounds beside it, and the round is
  // selected last.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ROUND_W:0]  lowest;
      logic [QUEUES-1:0] masked;
      logic [QUEUES-1:0] masked_above;
      logic [QUEUES-1:0] request_above;
      for (int queue = 0; queue < QUEUES; queue++) begin
        pick_request[bank][queue] = offer_valid[queue] && bank_of(offer_node[queue]) == BANK_W'(bank);
      end
      masked            = pick_request[bank] & rotate_mask[bank];
      lowest            = lowest_index({pick_request[bank], masked});
      ready_found[bank] = lowest[ROUND_W];
      ready_queue[bank] = lowest[QUEUE_W-1:0];

      masked_above  = above_lowest(masked);
      request_above = above_lowest(pick_request[bank]);
      if (|masked) begin
        ready_onehot[bank] = masked & ~masked_above;
        rotate_next[bank]  = masked_above;
      end
      else begin
        ready_onehot[bank] = pick_request[bank] & ~request_above;
        rotate_next[bank]  = request_above;
      end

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

  // The successor pick of the grant cycle takes its bank's candidate ahead
  // of the picker's choice, as the last select before the registers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      final_onehot[bank] = successor_here[bank] ? grant_onehot : pick_onehot[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      candidate_valid     <= '0;
      candidate_successor <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rotate_mask[bank] <= '0;
      end
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        candidate_valid[bank]     <= successor_here[bank] || ready_found[bank] || event_found[bank];
        candidate_successor[bank] <= successor_here[bank];
        if (ready_found[bank] && !event_found[bank] && !successor_here[bank]) begin
          rotate_mask[bank] <= rotate_next[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate_onehot[bank] <= final_onehot[bank];
      candidate_queue[bank]  <= successor_here[bank] ? grant_queue : pick_queue[bank];
    end
    if (successor_pick) begin
      successor_node <= grant_offer_node;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // Each candidate's node, successor and next node are read by the
  // candidate's own one-hot, apart from the grant decision, so that the
  // grant only selects among four. A head candidate's node is the head
  // register, which holds the node picked by then. A successor candidate's
  // queue is in its update cycle, with the candidate in its successor
  // register and the node after it in the look-ahead or on its way.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [NODE_W-1:0] head;
      head                 = '0;
      candidate_succ[bank] = '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        head                 = head | (head_node[queue] & {NODE_W{candidate_onehot[bank][queue]}});
        candidate_succ[bank] = candidate_succ[bank] | (succ_node[queue] & {NODE_W{candidate_onehot[bank][queue]}});
      end
      candidate_node[bank]       = candidate_successor[bank] ? successor_node : head;
      candidate_look[bank]       = |(candidate_onehot[bank] & look_onehot);
      candidate_succ_valid[bank] = |(candidate_onehot[bank] & succ_valid);
      candidate_succ_last[bank]  = |(candidate_onehot[bank] & succ_last);
      candidate_succ_ready[bank] = |(candidate_onehot[bank] & succ_ready)
                                || ready_of(node_ready_now, candidate_succ[bank]);
      candidate_enqueue[bank]    = enq_valid && enq_queue == candidate_queue[bank];
      candidate_arrive[bank]     = |(candidate_onehot[bank] & queue_arrive & succ_pending);

      if (candidate_successor[bank]) begin
        // Next node from the look-ahead, a current row of this cycle or an
        // enqueue behind a tail
        candidate_next_valid[bank] = look_count != '0 || row_current || look_enqueue;
        candidate_next[bank]       = look_count != '0 ? look_node[0] : row_current ? row_next : enq_node;
        candidate_next_ready[bank] = look_count != '0 ? look_ready : row_current && row_next_ready;
        candidate_offer[bank]      = look_count != '0
                                  && look_ready
                                  && (look_count >= COUNT_W'(2) || look_last || row_current || read_valid_a);
        candidate_offer_node[bank] = look_node[0];
        candidate_read[bank]       = 1'b0;
      end
      else begin
        candidate_next_valid[bank] = candidate_succ_valid[bank] || candidate_arrive[bank] || candidate_enqueue[bank];
        candidate_next[bank]       = candidate_succ_valid[bank] ? candidate_succ[bank]
                                   : candidate_arrive[bank]     ? row_next
                                   :                              enq_node;
        candidate_next_ready[bank] = candidate_succ_valid[bank] ? candidate_succ_ready[bank]
                                                                : candidate_arrive[bank] && row_next_ready;
        candidate_offer[bank]      = candidate_succ_valid[bank]
                                  && candidate_succ_ready[bank]
                                  && (candidate_look[bank]
                                      ? look_count != '0 || look_last || row_current || read_valid_a
                                      : candidate_succ_last[bank] && !candidate_enqueue[bank]);
        candidate_offer_node[bank] = candidate_succ[bank];
        candidate_read[bank]       = (candidate_succ_valid[bank] && (!candidate_succ_last[bank] || candidate_enqueue[bank]))
                                  || (candidate_arrive[bank] && (!row_next_last || candidate_enqueue[bank]));
      end
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // A line that leaves the commit port in this cycle returns its credit now
  assign credit_ok     = lines_in_flight < 4'(COMMIT_ENTRIES) || pop_valid;
  assign grant_allowed = credit_ok && !flip_window;

  // The write that reaches a bank at the edge of this grant's read is the
  // bank's allocation of the last edge. The read must find no second line
  // waiting behind the write and no line at its third edge.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      model_allows[bank] = !(alloc_valid[bank] && model_count[bank] == 2'd2)
                        && !(model_count[bank] != 2'd0 && model_age[bank][0] == 2'd3);
      eligible[bank]     = candidate_valid[bank] && model_allows[bank];
    end
  end

  // The banks' candidates take turns from the bank after the last grant, or
  // from the first marked bank while a bank is marked
  always_comb begin
    logic [BANK_W-1:0] bank;
    logic              found;
    grant_start = bank_pointer;
    found       = 1'b0;
    for (int offset = 0; offset < BANKS; offset++) begin
      bank = bank_pointer + BANK_W'(offset);
      if (!found && bank_marked[bank]) begin
        grant_start = bank;
        found       = 1'b1;
      end
    end
  end

  always_comb begin
    logic [BANK_W-1:0] bank;
    logic              found;
    grant_bank = '0;
    found      = 1'b0;
    for (int offset = 0; offset < BANKS; offset++) begin
      bank = grant_start + BANK_W'(offset);
      if (!found && eligible[bank]) begin
        grant_bank[bank] = grant_allowed;
        found            = 1'b1;
      end
    end
  end

  assign grant_fire      = |grant_bank;
  assign grant_successor = |(grant_bank & candidate_successor);

  always_comb begin
    grant_queue       = '0;
    grant_onehot      = '0;
    grant_head        = '0;
    grant_offer       = 1'b0;
    grant_offer_node  = '0;
    grant_next        = '0;
    look_move         = 1'b0;
    read_from_grant   = 1'b0;
    update_ready_next = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_queue       = grant_queue | (candidate_queue[bank] & {QUEUE_W{grant_bank[bank]}});
      grant_onehot      = grant_onehot | (candidate_onehot[bank] & {QUEUES{grant_bank[bank]}});
      grant_head        = grant_head | (candidate_node[bank] & {NODE_W{grant_bank[bank]}});
      grant_offer       = grant_offer | (candidate_offer[bank] && grant_bank[bank]);
      grant_offer_node  = grant_offer_node | (candidate_offer_node[bank] & {NODE_W{grant_bank[bank]}});
      grant_next        = grant_next | (candidate_next[bank] & {NODE_W{grant_bank[bank]}});
      look_move         = look_move | (!candidate_look[bank] && grant_bank[bank]);
      read_from_grant   = read_from_grant | (!candidate_look[bank] && candidate_read[bank] && grant_bank[bank]);
      update_ready_next = update_ready_next | (candidate_next_ready[bank] && grant_bank[bank]);
    end
  end

  // The granted candidate's next node becomes the candidate of its bank for
  // a grant in the next cycle, unless a bank is marked
  assign successor_pick = grant_fire && grant_offer && !(|bank_marked);

  // Each candidate's offer is sorted by the bank of its node ahead of the
  // grant, so that the grant selects the successor's bank directly
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANKS-1:0] offer_here;
      for (int source = 0; source < BANKS; source++) begin
        offer_here[source] = candidate_offer[source] && bank_of(candidate_offer_node[source]) == BANK_W'(bank);
      end
      successor_here[bank] = |(grant_bank & offer_here) && !(|bank_marked);
    end
  end

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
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
      ord_grant_valid <= grant_bank;
      grant_valid     <= grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    grant_node <= grant_head;
  end

  assign ord_grant_entry = grant_node[ENTRY_W-1:0];

  // A bank is marked when the successor pick displaces its picker's choice,
  // or when its head candidate could have been granted and a successor
  // candidate was. A stream of one queue through the banks in turn would
  // otherwise come first in every cycle and starve a ready head of another
  // queue.
  always_ff @(posedge clk) begin
    if (!grant_rst_n || flip_broadcast) begin
      bank_marked <= '0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if ((successor_here[bank] && (ready_found[bank] || event_found[bank]))
            || (grant_successor && candidate_valid[bank] && !candidate_successor[bank] && model_allows[bank])) begin
          bank_marked[bank] <= 1'b1;
        end
        else if (grant_bank[bank] && !candidate_successor[bank]) begin
          bank_marked[bank] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Model of the banks' write buffers
  // ==========================================================================

  // Lines that each bank's buffer holds at the read edge of a grant made in
  // this cycle, oldest first, with the edges that each has waited. A read
  // keeps them, and otherwise the oldest is written. A write joins when it
  // meets a read or a waiting line. No read is granted while the oldest line
  // has waited three edges, so an age never passes 3.

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        model_count[bank] <= '0;
      end
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_bank[bank]) begin
          model_count[bank] <= model_count[bank] + 2'(alloc_valid[bank]);
        end
        else if (model_count[bank] != 2'd0) begin
          model_count[bank] <= model_count[bank] - 2'd1 + 2'(alloc_valid[bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant_bank[bank]) begin
        model_age[bank][0] <= (model_count[bank] == 2'd0) ? 2'd1 : model_age[bank][0] + 2'd1;
        model_age[bank][1] <= (model_count[bank] == 2'd2) ? model_age[bank][1] + 2'd1 : 2'd1;
      end
      else begin
        model_age[bank][0] <= (model_count[bank] == 2'd2) ? model_age[bank][1] + 2'd1 : 2'd1;
        model_age[bank][1] <= 2'd1;
      end
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // The grant is registered as one update bit a queue, set for the granted
  // candidate's queue. In the next cycle that queue applies its own update
  // from the bit.
  assign updating_next = grant_onehot;

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      offered      <= '0;
      updating     <= '0;
      update_ready <= 1'b0;
    end
    else begin
      offered      <= candidate_any;
      updating     <= updating_next;
      update_ready <= update_ready_next && !flip_broadcast;
    end
  end

  always_ff @(posedge clk) begin
    update_node   <= grant_next;
    update_ticket <= grant_ticket;
  end

  // Event of the update cycle for the node that becomes the head, compared
  // in the grant cycle with the events that the event registers load, one
  // compare for each candidate's next node. It equals the compare of
  // update_node with the registered events whenever a queue updates.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_event[bank] = event_hit(ready_valid & ~ignore_next, ready_entry, candidate_next[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      update_event <= 1'b0;
    end
    else begin
      update_event <= |(grant_bank & next_event);
    end
  end

  // ==========================================================================
  // Look-ahead
  // ==========================================================================

  // Up to four nodes after the successor of the queue granted last. The
  // queue in its update cycle is always that queue.
  always_comb begin
    look_onehot       = QUEUES'(1) << look_queue;
    look_updating     = |(updating & look_onehot);
    look_head_valid   = |(head_valid & look_onehot);
    look_succ_valid   = |(succ_valid & look_onehot);
    look_succ_pending = |(succ_pending & look_onehot);
    look_succ_last    = |(succ_last & look_onehot);
    look_succ_node    = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      look_succ_node = look_succ_node | (succ_node[queue] & {NODE_W{look_onehot[queue]}});
    end
  end

  assign look_ready   = ready_of(node_ready_now, look_node[0]);
  assign look_pop     = look_updating && look_count != '0;
  assign look_enqueue = enq_valid && enq_queue == look_queue;

  // The look-ahead queue's successor register as this cycle's update leaves
  // it: pending when the new head is not the tail and the look-ahead is
  // empty, in which case a current row of this cycle fills it
  assign look_pending_after  = look_updating ? look_count == '0 && look_succ_valid && !look_succ_last
                                             : look_succ_pending;
  assign row_fills_succ      = row_current && look_pending_after;
  assign look_occupied_after = (look_updating ? look_succ_valid : look_head_valid)
                            && (look_updating ? look_count != '0 || look_pending_after
                                              : look_succ_valid || look_succ_pending);
  assign look_succ_after     = row_fills_succ || (look_updating ? look_count != '0 : look_succ_valid);

  // Update, then a current row, then an enqueue, each behind the last known
  // node. A read never starts with more than three nodes held after its
  // edge, so a row always finds room.
  always_comb begin
    logic [LOOK_NODES-1:0][NODE_W-1:0] nodes;
    logic [COUNT_W-1:0] count;
    logic               last;
    nodes = look_node;
    count = look_count;
    last  = look_last;

    if (look_pop) begin
      for (int index = 0; index < LOOK_NODES - 1; index++) begin
        nodes[index] = nodes[index + 1];
      end
      count = count - COUNT_W'(1);
    end

    if (row_current) begin
      if (!row_fills_succ) begin
        for (int index = 0; index < LOOK_NODES; index++) begin
          if (COUNT_W'(index) == count) begin
            nodes[index] = row_next;
          end
        end
        count = count + COUNT_W'(1);
      end
      if (row_skip_valid) begin
        for (int index = 0; index < LOOK_NODES; index++) begin
          if (COUNT_W'(index) == count) begin
            nodes[index] = row_skip;
          end
        end
        count = count + COUNT_W'(1);
      end
      last = row_tail;
    end

    enqueue_into_registers = look_enqueue && !look_occupied_after;
    enqueue_into_look      = look_enqueue && look_occupied_after && last && count < COUNT_W'(LOOK_NODES);
    enqueue_rows_only      = look_enqueue && look_occupied_after && !enqueue_into_look;
    if (enqueue_into_look) begin
      for (int index = 0; index < LOOK_NODES; index++) begin
        if (COUNT_W'(index) == count) begin
          nodes[index] = enq_node;
        end
      end
      count = count + COUNT_W'(1);
    end
    if (enqueue_into_registers || enqueue_into_look) begin
      last = 1'b1;
    end
    else if (enqueue_rows_only) begin
      last = 1'b0;
    end

    look_node_next  = nodes;
    look_count_next = count;
    look_last_next  = last;

    // Last known node after this edge: the enqueue or the row if either
    // joins, else the last node held. A row always finds room, and a row
    // fills the successor register only when no node is held, so the row's
    // last node is known without the count.
    if (enqueue_into_look) begin
      look_known_next = enq_node;
    end
    else if (row_current) begin
      look_known_next = row_skip_valid ? row_skip : row_next;
    end
    else if (look_count != '0) begin
      look_known_next = look_node[look_count - COUNT_W'(1)];
    end
    else if (look_updating) begin
      look_known_next = look_node[0];
    end
    else begin
      look_known_next = look_succ_node;
    end
  end

  // At a grant of another queue the look-ahead moves to it and takes the
  // move's values alone: no node, and its last known node the tail unless
  // the grant starts a read
  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      look_queue <= '0;
      look_count <= '0;
      look_last  <= 1'b1;
    end
    else if (look_move) begin
      look_queue <= grant_queue;
      look_count <= '0;
      look_last  <= !read_from_grant;
    end
    else begin
      look_count <= look_count_next;
      look_last  <= look_last_next;
    end
  end

  always_ff @(posedge clk) begin
    look_node <= look_node_next;
  end

  // ==========================================================================
  // Link reads
  // ==========================================================================

  // A grant that moves the look-ahead reads the row of the node that
  // becomes the head, unless that node stays the tail. At any other edge a
  // read starts for the last known node once the row before it has arrived
  // and the registers have room for two more.
  assign read_from_look = !look_move
                       && !read_valid_a
                       && !look_last_next
                       && look_succ_after
                       && look_count_next <= COUNT_W'(2);
  assign read_start     = read_from_grant || read_from_look;

  // Every read in the address stage is current, because a move starts its
  // own read. A move marks the read on its way as not current. The queue
  // that a row arrives for, and that queue's tail as it stands in the
  // cycle in which the files read, are registered with the read.
  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      read_valid_a   <= 1'b0;
      read_valid_b   <= 1'b0;
      read_current_b <= 1'b0;
      queue_arrive   <= '0;
    end
    else begin
      read_valid_a   <= read_start;
      read_valid_b   <= read_valid_a;
      read_current_b <= read_valid_a && !look_move;
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_arrive[queue] <= read_valid_a && read_queue_a == QUEUE_W'(queue);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_node_a    <= look_move ? grant_next : look_known_next;
    read_queue_a   <= look_move ? grant_queue : look_queue;
    read_byte_b    <= read_node_a[NODE_W-1];
    read_queue_b   <= read_queue_a;
    read_tail_b    <= tail_node[read_queue_a];
    read_enqueue_b <= enq_valid && enq_queue == read_queue_a;
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  // A queue holds its head and the head's successor in registers, and the
  // look-ahead queue the nodes after them. Further nodes are reached through
  // the link rows. A head that is not the tail always has its successor in
  // the register or on its way from a read. Both outcomes are formed first
  // and the queue's own update bit picks one.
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
        kept = row_into(kept, row_next, row_next_ready, row_next_last);
      end

      // Granted at the last edge: the successor moves into the head and is
      // refilled from the look-ahead, else from a row on its way
      taken            = current;
      taken.head_valid = succ_valid[queue];
      taken.head_node  = succ_node[queue];
      taken.head_ready = succ_ready[queue] || update_ready || update_event;
      if (look_onehot[queue] && look_count != '0) begin
        taken.succ_valid   = 1'b1;
        taken.succ_pending = 1'b0;
        taken.succ_node    = look_node[0];
        taken.succ_ready   = look_ready;
        taken.succ_last    = look_count == COUNT_W'(1) && look_last;
      end
      else begin
        taken.succ_valid   = 1'b0;
        taken.succ_pending = succ_valid[queue] && !succ_last[queue];
      end
      if (queue_arrive[queue]) begin
        taken = row_into(taken, row_next, row_next_ready, row_next_last);
      end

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
    if (!queue_rst_n) begin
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
    end
  end

  // ==========================================================================
  // Grants in flight
  // ==========================================================================

  // Lines leave the commit port in grant order, so a queue has no line in
  // flight once the line of its last grant ticket has left. The queue takes
  // its ticket with its update.
  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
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
    if (!grant_rst_n) begin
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
    if (!grant_rst_n || flip_window) begin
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
    if (!grant_rst_n || flip_window) begin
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
    .rst_n  (grant_rst_n),
    .enable (check_enable)
  );

  // One cycle starts one row read at most, and an event names the head of
  // one queue at most
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(read_from_grant && read_from_look));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert ($onehot0(event_match[bank]));
      end
    end
  end

  // The registered event of the update cycle equals its direct compare
  always_ff @(posedge clk) begin
    if (check_enable && updating != '0) begin
      assert (update_event == event_hit(event_valid, ready_entry_r, update_node));
    end
  end

  // The successor pick lands in the bank of the granted candidate's offer
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (successor_here[bank] == (successor_pick && bank_of(grant_offer_node) == BANK_W'(bank)));
      end
    end
  end

  // A valid candidate's node, read in the grant cycle, is the node that its
  // picker or the successor pick chose at the last edge
  logic [NODE_W-1:0] picked_node [BANKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      picked_node[bank] <= successor_here[bank] ? grant_offer_node
                         : event_found[bank]    ? {BANK_W'(bank), ready_entry_r[bank]}
                         :                        offer_node[ready_queue[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!candidate_valid[bank] || candidate_node[bank] == picked_node[bank]);
      end
    end
  end

  // The registered update bit equals its direct form from the registered
  // grant and the queue's head of the same cycle, and the queue in its
  // update cycle is the look-ahead queue
  logic [BANKS-1:0] granted_bank;

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      granted_bank <= '0;
    end
    else begin
      granted_bank <= grant_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ($onehot0(updating));
      assert (updating == '0 || updating == look_onehot);
      for (int queue = 0; queue < QUEUES; queue++) begin
        assert (updating[queue] == (offered[queue] && head_valid[queue] && granted_bank[bank_of(head_node[queue])]));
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

  // The registered enqueue one-hot and write rows equal their direct forms
  always_ff @(posedge clk) begin
    if (check_enable && enq_valid) begin
      assert (enq_onehot == QUEUES'(1) << enq_queue);
      assert (write_tail == tail_node[enq_queue]);
      assert (write_before_tail == before_tail_node[enq_queue]);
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

  // A head candidate's successor is on its way in the grant cycle only when
  // it arrives in that cycle, and its queue is not in its update cycle. A
  // successor candidate's queue is the look-ahead queue in its update cycle,
  // with the candidate in its successor register, and the node after it is
  // known or the candidate is the tail.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (candidate_valid[bank] && !candidate_successor[bank]) begin
          assert (!(|(candidate_onehot[bank] & succ_pending & ~queue_arrive)));
          assert (!(|(candidate_onehot[bank] & updating)));
        end
        if (candidate_valid[bank] && candidate_successor[bank]) begin
          assert (candidate_onehot[bank] == updating && candidate_look[bank]);
          assert (candidate_succ_valid[bank] && candidate_succ[bank] == successor_node);
          assert (candidate_next_valid[bank] || (look_count == '0 && look_last && candidate_succ_last[bank]));
        end
      end
      assert ($onehot0(candidate_successor & candidate_valid));
    end
  end

  // A current row belongs to the look-ahead queue and finds room, the
  // look-ahead never holds a node while the successor register is empty or
  // pending, and while the queue's last known node is not its tail a
  // current read is on its way or the registers are full
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!read_current_b || !read_valid_b || read_queue_b == look_queue);
      assert (!read_valid_a || read_queue_a == look_queue);
      assert (look_count <= COUNT_W'(LOOK_NODES));
      assert (!row_current || look_count - COUNT_W'(look_pop) + COUNT_W'(!row_fills_succ) + COUNT_W'(row_skip_valid)
                              <= COUNT_W'(LOOK_NODES));
      assert (look_count == '0 || (look_succ_valid && !look_succ_pending && !look_succ_last));
      if (look_count == '0 && look_last && look_head_valid) begin
        assert (!look_succ_pending && (!look_succ_valid || look_succ_last));
      end
      assert (look_last || read_valid_a || read_current_b || look_count >= COUNT_W'(3) || !look_head_valid
              || look_succ_pending);
    end
  end

  // The last known node equals the last of the nodes held after the edge
  logic [NODE_W-1:0] known_direct;

  always_comb begin
    if (look_count_next != '0) begin
      known_direct = look_node_next[0];
      for (int index = 1; index < LOOK_NODES; index++) begin
        if (COUNT_W'(index + 1) == look_count_next) begin
          known_direct = look_node_next[index];
        end
      end
    end
    else if (row_fills_succ) begin
      known_direct = row_next;
    end
    else if (look_updating) begin
      known_direct = look_node[0];
    end
    else begin
      known_direct = look_succ_node;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (look_known_next == known_direct);
    end
  end

  // Every buffer model counts two lines at most, each of which has waited
  // one to three edges, the older one longer
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (model_count[bank] <= 2'd2);
        assert (model_count[bank] == 2'd0 || model_age[bank][0] != 2'd0);
        assert (model_count[bank] != 2'd2 || model_age[bank][0] > model_age[bank][1]);
        assert (!grant_bank[bank] || model_count[bank] == 2'd0 || model_age[bank][0] != 2'd3);
      end
    end
  end

  // A second count of each bank's waiting lines, stepped at the bank's own
  // SRAM edges: the write of an allocation two cycles after alloc_valid and
  // the read of a grant one cycle after ord_grant_valid, which the bank
  // registers first. The model must
  // equal it two cycles ahead, and the bank's own checks hold the buffer to
  // the same port order.
  logic [1:0]       buffer_lines [BANKS];
  logic [BANKS-1:0] write_late [2];
  logic [BANKS-1:0] read_late;
  logic [1:0]       model_late [2][BANKS];

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      write_late[0] <= '0;
      write_late[1] <= '0;
      read_late     <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        buffer_lines[bank]  <= '0;
        model_late[0][bank] <= '0;
        model_late[1][bank] <= '0;
      end
    end
    else begin
      write_late[0] <= alloc_valid;
      write_late[1] <= write_late[0];
      read_late     <= ord_grant_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        model_late[0][bank] <= model_count[bank];
        model_late[1][bank] <= model_late[0][bank];
        if (read_late[bank]) begin
          buffer_lines[bank] <= buffer_lines[bank] + 2'(write_late[1][bank]);
        end
        else if (buffer_lines[bank] != 2'd0) begin
          buffer_lines[bank] <= buffer_lines[bank] - 2'd1 + 2'(write_late[1][bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (buffer_lines[bank] <= 2'd2);
        assert (model_late[1][bank] == buffer_lines[bank]);
      end
    end
  end

  // Shadow of the lists: each node's queue and place in it. The registers,
  // the look-ahead and the rows written must name the queue's nodes in
  // order, and grants must follow that order.
  logic [QUEUE_W-1:0] shadow_queue    [256];
  int unsigned        shadow_place    [256];
  logic [255:0]       shadow_queued;
  int unsigned        shadow_enqueued [QUEUES];
  int unsigned        shadow_granted  [QUEUES];

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      shadow_queued <= '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        shadow_enqueued[queue] <= 0;
        shadow_granted[queue]  <= 0;
      end
    end
    else begin
      if (enq_valid) begin
        shadow_queue[enq_node]     <= enq_queue;
        shadow_place[enq_node]     <= shadow_enqueued[enq_queue];
        shadow_queued[enq_node]    <= 1'b1;
        shadow_enqueued[enq_queue] <= shadow_enqueued[enq_queue] + 1;
      end
      if (grant_fire) begin
        shadow_queued[grant_head]    <= 1'b0;
        shadow_granted[grant_queue]  <= shadow_granted[grant_queue] + 1;
      end
    end
  end

  function automatic bit in_place(input logic [NODE_W-1:0] node, input logic [QUEUE_W-1:0] queue,
                                  input int unsigned place);
    return shadow_queued[node] && shadow_queue[node] == queue && shadow_place[node] == place;
  endfunction

  always_ff @(posedge clk) begin
    if (check_enable) begin
      // Grants in queue order
      if (grant_fire) begin
        assert (in_place(grant_head, grant_queue, shadow_granted[grant_queue]));
      end

      // Head and successor of every queue outside its update cycle
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (!updating[queue]) begin
          assert (head_valid[queue] == (shadow_enqueued[queue] != shadow_granted[queue]));
          if (head_valid[queue]) begin
            assert (in_place(head_node[queue], QUEUE_W'(queue), shadow_granted[queue]));
          end
          if (succ_valid[queue]) begin
            assert (in_place(succ_node[queue], QUEUE_W'(queue), shadow_granted[queue] + 1));
            assert (succ_last[queue] == (shadow_enqueued[queue] == shadow_granted[queue] + 2));
          end
          if (head_valid[queue] && !succ_valid[queue] && !succ_pending[queue]) begin
            assert (shadow_enqueued[queue] == shadow_granted[queue] + 1);
          end
        end
      end

      // Look-ahead nodes behind the successor, and its last known node
      if (!look_updating && look_succ_valid) begin
        for (int index = 0; index < LOOK_NODES; index++) begin
          if (COUNT_W'(index) < look_count) begin
            assert (in_place(look_node[index], look_queue, shadow_granted[look_queue] + 2 + index));
          end
        end
        if (look_last) begin
          assert (shadow_enqueued[look_queue] == shadow_granted[look_queue] + 2 + 32'(look_count));
        end
      end

      // Rows written for the queue's tail and the node before it
      if (next_write) begin
        assert (in_place(write_tail, enq_queue, shadow_enqueued[enq_queue] - 1));
      end
      if (skip_write) begin
        assert (in_place(write_before_tail, enq_queue, shadow_enqueued[enq_queue] - 2));
      end
    end
  end
`endif

endmodule
