// ---------------------------------------------------------------------------
// iwt_tb.sv : self-checking top-level testbench of the slice
// ---------------------------------------------------------------------------

module iwt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // =========================================================================
  // Constants
  // =========================================================================

  // Register map
  localparam logic [11:0] REG_PARAM        = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_FLIP_PAGE_LO = 12'h010;
  localparam logic [11:0] REG_FLIP_PAGE_HI = 12'h014;
  localparam logic [11:0] REG_FLIP_CMD     = 12'h018;
  localparam logic [11:0] REG_ERR_CREDIT   = 12'h020;
  localparam logic [11:0] REG_ERR_SNOOP    = 12'h024;
  localparam logic [11:0] REG_ERR_FLIP     = 12'h028;
  localparam logic [11:0] REG_ERR_RETURN   = 12'h02C;

  localparam logic [1:0]  OKAY   = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // Interface figures
  localparam int D2H_CREDITS      = 6;
  localparam int LATENCY_LIMIT    = 14;
  localparam int LATENCY_DEVICE   = 13;
  localparam int LATENCY_SNOOP    = 13;
  localparam int SWEEP_CYCLES_MIN = 250;

  // A ready head's wait beside another queue's stream, from the edge that
  // registers its event in the order unit to its grant edge (datasheet,
  // section 6.2.2)
  localparam int MARK_WAIT_BOUND  = 8;

  // Bench sizes
  localparam int RECORDS     = 4096;
  localparam int QUEUE_SLOTS = 1024;

  // Classification of a write
  localparam byte NEED_DEVICE = 0;
  localparam byte NEED_HOST   = 1;
  localparam byte NEED_EITHER = 2;

  // Write generators
  localparam int GEN_NONE       = 0;
  localparam int GEN_SEQUENTIAL = 1;
  localparam int GEN_POOL       = 2;
  localparam int GEN_BANK_ORDER = 3;

  // AXI4-Lite master states
  localparam int AXI_IDLE       = 0;
  localparam int AXI_WRITE_ADDR = 1;
  localparam int AXI_WRITE_RESP = 2;
  localparam int AXI_READ_ADDR  = 3;
  localparam int AXI_READ_DATA  = 4;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_phase = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  logic         d2h_valid = 1'b0;
  logic [45:6]  d2h_addr  = '0;
  logic [63:0]  d2h_be    = '0;
  logic [511:0] d2h_data  = '0;
  logic [5:0]   d2h_queue = '0;
  logic [11:0]  d2h_tag   = '0;
  logic         d2h_credit;

  logic         cmt_valid;
  logic [45:6]  cmt_addr;
  logic [63:0]  cmt_be;
  logic [511:0] cmt_data;
  logic [5:0]   cmt_queue;
  logic [11:0]  cmt_tag;
  logic         cmt_ready = 1'b0;

  logic         snp_req_valid;
  logic [45:6]  snp_req_addr;
  logic [7:0]   snp_req_id;
  logic         snp_req_credit = 1'b0;
  logic         snp_rsp_valid  = 1'b0;
  logic [7:0]   snp_rsp_id     = '0;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr  = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_bvalid;
  logic         cfg_bready  = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr  = '0;
  logic         cfg_rvalid;
  logic         cfg_rready  = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  iwt_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .d2h_valid      (d2h_valid),
    .d2h_addr       (d2h_addr),
    .d2h_be         (d2h_be),
    .d2h_data       (d2h_data),
    .d2h_queue      (d2h_queue),
    .d2h_tag        (d2h_tag),
    .d2h_credit     (d2h_credit),
    .cmt_valid      (cmt_valid),
    .cmt_addr       (cmt_addr),
    .cmt_be         (cmt_be),
    .cmt_data       (cmt_data),
    .cmt_queue      (cmt_queue),
    .cmt_tag        (cmt_tag),
    .cmt_ready      (cmt_ready),
    .snp_req_valid  (snp_req_valid),
    .snp_req_addr   (snp_req_addr),
    .snp_req_id     (snp_req_id),
    .snp_req_credit (snp_req_credit),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_id     (snp_rsp_id),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Run control
  // =========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle       = 0;
  longint cycle_limit = 20000;
  int     error_count = 0;

  // Clock halves rounded to the 1 ps precision, so the period is exact
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= 8)
      finish_run();
  endfunction

  // =========================================================================
  // Address helpers
  // =========================================================================

  // Bank: exclusive OR of the twenty 2-bit fields of the line address
  function automatic logic [1:0] bank_of(logic [39:0] line);
    return {^(line & 40'haa_aaaa_aaaa), ^(line & 40'h55_5555_5555)};
  endfunction

  function automatic logic [33:0] page_of(logic [39:0] line);
    return line[39:6];
  endfunction

  function automatic logic [39:0] line_of(logic [33:0] page, int index);
    return {page, 6'(index)};
  endfunction

  // One of the sixteen lines of a page that hash to a bank
  function automatic logic [39:0] bank_line(logic [33:0] page, logic [1:0] bank, int index);
    logic [3:0] upper = 4'(index);
    logic [1:0] lower = bank ^ bank_of({page, 6'b0}) ^ upper[1:0] ^ upper[3:2];
    return {page, upper, lower};
  endfunction

  // Line n of a stream over pages whose banks run 0, 1, 2, 3, 0 and so on
  function automatic logic [39:0] bank_order_line(logic [33:0] first, int pages, longint index);
    return bank_line(first + 34'((index / 64) % pages), 2'(index), int'(index / 4));
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [63:0] random_byte_enables();
    logic [63:0] be;
    case ($urandom_range(3))
      0:       be = '1;
      1:       be = 64'(1) << $urandom_range(63);
      default: be = {$urandom, $urandom};
    endcase
    return (be == '0) ? 64'h1 : be;
  endfunction

  // =========================================================================
  // Bias model
  // =========================================================================

  // Page bias as software set it, and the last flip of each page
  bit     page_device  [logic [33:0]];
  longint flip_start   [logic [33:0]];
  longint flip_done    [logic [33:0]];
  bit     flip_to_host [logic [33:0]];

  // SNOOP_ALL and a window around its changes in which either class is legal
  bit snoop_all        = 1'b0;
  bit snoop_all_unsure = 1'b0;

  function automatic int device_pages_in_set(logic [33:0] page);
    int count = 0;
    foreach (page_device[other])
      if (other[7:0] == page[7:0] && other != page)
        count++;
    return count;
  endfunction

  function automatic byte class_at_accept(logic [39:0] line);
    logic [33:0] page = page_of(line);
    if (snoop_all_unsure)
      return NEED_EITHER;
    if (flip_start.exists(page) && flip_done[page] < 0)
      return NEED_EITHER;
    if (snoop_all || !page_device.exists(page))
      return NEED_HOST;
    return NEED_DEVICE;
  endfunction

  // =========================================================================
  // Scoreboard
  // =========================================================================

  logic [39:0]  record_addr     [RECORDS];
  logic [63:0]  record_be       [RECORDS];
  logic [511:0] record_data     [RECORDS];
  logic [5:0]   record_queue    [RECORDS];
  logic [11:0]  record_tag      [RECORDS];
  longint       record_accept   [RECORDS];
  byte          record_need     [RECORDS];
  bit           record_live     [RECORDS];
  bit           record_pinned   [RECORDS];
  longint       record_after    [RECORDS];
  longint       record_commit   [RECORDS];
  int           record_snoop_id [RECORDS];
  longint       record_snoop_at [RECORDS];

  int     next_id    = 0;
  int     oldest_id  = 0;
  int     live_count = 0;

  // Credit pulse that each write's allocation returns, and each pulse's cycle
  longint record_credit [RECORDS];
  longint credit_cycle  [RECORDS];
  longint accepts_since_reset = 0;

  int     queue_ids  [64][QUEUE_SLOTS];
  int     queue_head [64];
  int     queue_tail [64];

  longint commit_total  = 0;
  longint accept_total  = 0;
  longint latency_max   = 0;

  // Snoop responses not yet matched to a commit
  logic [39:0] pool_addr     [$];
  longint      pool_request  [$];
  longint      pool_response [$];

  // Class of a write at the time given, after any flip of its page. A test
  // pins the class of writes that it knows were held by a flip.
  function automatic byte class_now(int slot, output longint response_after);
    logic [33:0] page = page_of(record_addr[slot]);
    response_after = 0;
    if (record_pinned[slot]) begin
      response_after = record_after[slot];
      return record_need[slot];
    end
    if (!flip_start.exists(page))
      return record_need[slot];
    if (flip_done[page] >= 0 && flip_done[page] < record_accept[slot])
      return record_need[slot];
    if (flip_done[page] >= 0 && flip_to_host[page]) begin
      response_after = flip_start[page];
      return NEED_HOST;
    end
    return NEED_EITHER;
  endfunction

  function automatic void record_write(logic [39:0] line, logic [63:0] be, logic [511:0] data,
                                       logic [5:0] queue_number, longint accept);
    int slot = next_id % RECORDS;
    if (record_live[slot])
      fail($sformatf("write tag %h to line %h is still outstanding after %0d later writes",
                     record_tag[slot], record_addr[slot], RECORDS));
    record_addr[slot]     = line;
    record_be[slot]       = be;
    record_data[slot]     = data;
    record_queue[slot]    = queue_number;
    record_tag[slot]      = 12'(next_id);
    record_accept[slot]   = accept;
    record_need[slot]     = class_at_accept(line);
    record_live[slot]     = 1'b1;
    record_pinned[slot]   = 1'b0;
    record_snoop_id[slot] = -1;
    accepts_since_reset++;
    record_credit[slot]   = D2H_CREDITS + accepts_since_reset;
    queue_ids[queue_number][queue_tail[queue_number] % QUEUE_SLOTS] = next_id;
    queue_tail[queue_number]++;
    next_id++;
    live_count++;
    accept_total++;
  endfunction

  function automatic void discard_all_writes();
    for (int id = oldest_id; id < next_id; id++)
      record_live[id % RECORDS] = 1'b0;
    for (int queue_number = 0; queue_number < 64; queue_number++)
      queue_head[queue_number] = queue_tail[queue_number];
    oldest_id  = next_id;
    live_count = 0;
    pool_addr.delete();
    pool_request.delete();
    pool_response.delete();
  endfunction

  function automatic int find_live_tag(logic [11:0] tag);
    for (int id = oldest_id; id < next_id; id++)
      if (record_live[id % RECORDS] && record_tag[id % RECORDS] == tag)
        return id;
    return -1;
  endfunction

  // A pinned write was held and classified again, so only a request sent
  // after its pin time counts.
  function automatic void check_snoop_rule(int slot, longint now);
    longint response_after;
    longint request_after;
    int     best = -1;
    byte    need = class_now(slot, response_after);
    if (need != NEED_HOST)
      return;
    request_after = record_pinned[slot] ? response_after : record_accept[slot];
    if (request_after < record_accept[slot])
      request_after = record_accept[slot];
    for (int entry = 0; entry < pool_addr.size(); entry++) begin
      if (pool_addr[entry] == record_addr[slot] && pool_request[entry] > request_after
          && pool_response[entry] > response_after && pool_response[entry] < now
          && (best < 0 || pool_request[entry] < pool_request[best]))
        best = entry;
    end
    if (best < 0 && record_pinned[slot]) begin
      fail($sformatf("held write tag %h to line %h (queue %0d) committed without a new snoop request and response after cycle %0d",
                     record_tag[slot], record_addr[slot], record_queue[slot], request_after));
      return;
    end
    if (best < 0) begin
      fail($sformatf("host-bias write tag %h to line %h (queue %0d, accepted in cycle %0d) committed without its snoop response",
                     record_tag[slot], record_addr[slot], record_queue[slot], record_accept[slot]));
      return;
    end
    pool_addr.delete(best);
    pool_request.delete(best);
    pool_response.delete(best);
  endfunction

  function automatic void prune_pool();
    longint oldest_accept = (live_count > 0) ? record_accept[oldest_id % RECORDS] : cycle;
    for (int entry = pool_addr.size() - 1; entry >= 0; entry--) begin
      if (pool_request[entry] <= oldest_accept) begin
        pool_addr.delete(entry);
        pool_request.delete(entry);
        pool_response.delete(entry);
      end
    end
  endfunction

  // Commit port
  longint cmt_first_valid = 0;
  bit     cmt_stalled     = 1'b0;
  logic [45:6]  stalled_addr;
  logic [63:0]  stalled_be;
  logic [511:0] stalled_data;
  logic [5:0]   stalled_queue;
  logic [11:0]  stalled_tag;

  function automatic void check_commit();
    int queue_number = cmt_queue;
    int id;
    int slot;
    int actual;
    logic [511:0] wrong;
    if (queue_head[queue_number] == queue_tail[queue_number]) begin
      fail($sformatf("commit of line %h queue %0d tag %h with no write outstanding in that queue",
                     cmt_addr, cmt_queue, cmt_tag));
      return;
    end
    id   = queue_ids[queue_number][queue_head[queue_number] % QUEUE_SLOTS];
    slot = id % RECORDS;

    // Queue order and fields
    if (cmt_tag != record_tag[slot] || cmt_addr != record_addr[slot]) begin
      actual = find_live_tag(cmt_tag);
      if (actual >= 0 && record_queue[actual % RECORDS] == cmt_queue)
        fail($sformatf("queue %0d order: tag %h (accepted cycle %0d) committed before tag %h (accepted cycle %0d)",
                       queue_number, cmt_tag, record_accept[actual % RECORDS], record_tag[slot], record_accept[slot]));
      else
        fail($sformatf("queue %0d: expected tag %h line %h, got tag %h line %h",
                       queue_number, record_tag[slot], record_addr[slot], cmt_tag, cmt_addr));
    end else if (cmt_be != record_be[slot]) begin
      fail($sformatf("tag %h line %h: byte enables %h, expected %h", cmt_tag, cmt_addr, cmt_be, record_be[slot]));
    end else if (cmt_data != record_data[slot]) begin
      wrong = cmt_data ^ record_data[slot];
      for (int index = 0; index < 512; index++) begin
        if (wrong[index]) begin
          fail($sformatf("tag %h line %h: data byte %0d is %h, expected %h", cmt_tag, cmt_addr, index / 8,
                         cmt_data[8 * (index / 8) +: 8], record_data[slot][8 * (index / 8) +: 8]));
          break;
        end
      end
    end

    // Line order
    for (int older = oldest_id; older < id; older++) begin
      if (record_live[older % RECORDS] && record_addr[older % RECORDS] == record_addr[slot]) begin
        fail($sformatf("line %h order: tag %h (queue %0d) committed before the older tag %h (queue %0d)",
                       record_addr[slot], record_tag[slot], record_queue[slot],
                       record_tag[older % RECORDS], record_queue[older % RECORDS]));
        break;
      end
    end

    check_snoop_rule(slot, cycle);
    check_own_request(slot);

    if (cmt_first_valid - record_accept[slot] > latency_max)
      latency_max = cmt_first_valid - record_accept[slot];

    record_live[slot]   = 1'b0;
    record_commit[slot] = cycle;
    queue_head[queue_number]++;
    live_count--;
    commit_total++;
    while (oldest_id < next_id && !record_live[oldest_id % RECORDS])
      oldest_id++;
  endfunction

  // =========================================================================
  // D2H sender
  // =========================================================================

  typedef struct packed {
    logic [39:0] line;
    logic [63:0] be;
    logic [5:0]  queue_number;
    logic        no_credit;
    longint      not_before;
  } send_t;

  send_t       send_fifo [$];
  int          sender_credits           = 0;
  longint      credits_since_reset      = 0;
  longint      dropped_sent             = 0;
  longint      last_credit_cycle        = 0;
  longint      first_credit_after_reset = -1;
  longint      first_send_after_reset   = -1;

  // Generator
  int          generator            = GEN_NONE;
  int          generator_left       = 0;
  longint      generator_index      = 0;
  int          generator_gap_pct    = 0;
  logic [39:0] generator_base       = '0;
  int          generator_span       = 1;
  bit          generator_full_be    = 1'b1;
  int          generator_random_pct = 0;
  int          generator_queue_base = 0;
  int          generator_queues     = 64;
  logic [39:0] line_pool [$];

  function automatic void generate_write();
    send_t entry;
    if (generator == GEN_NONE || generator_left == 0 || send_fifo.size() != 0)
      return;
    if (generator_gap_pct > 0 && $urandom_range(99) < generator_gap_pct)
      return;
    entry.no_credit  = 1'b0;
    entry.not_before = 0;
    if (generator == GEN_SEQUENTIAL) begin
      entry.line         = generator_base + 40'(generator_index % generator_span);
      entry.queue_number = 6'(generator_queue_base + generator_index % generator_queues);
    end else if (generator == GEN_BANK_ORDER) begin
      entry.line         = bank_order_line(page_of(generator_base), generator_span / 64, generator_index);
      entry.queue_number = 6'(generator_queue_base + generator_index % generator_queues);
    end else begin
      if (generator_random_pct > 0 && $urandom_range(99) < generator_random_pct)
        entry.line = {$urandom, 8'($urandom)};
      else
        entry.line = line_pool[$urandom_range(line_pool.size() - 1)];
      entry.queue_number = 6'(generator_queue_base + $urandom_range(generator_queues - 1));
    end
    entry.be = generator_full_be ? '1 : random_byte_enables();
    send_fifo.push_back(entry);
    generator_index++;
    if (generator_left > 0)
      generator_left--;
  endfunction

  // =========================================================================
  // Snoop responder
  // =========================================================================

  bit          snoop_waiting       [256];
  logic [39:0] snoop_addr          [256];
  longint      snoop_request_cycle [256];
  longint      snoop_due           [256];
  longint      snoop_answer_cycle  [256];

  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  int     snoop_delay_min       = 20;
  int     snoop_delay_max       = 20;
  bit     snoop_hold            = 1'b0;
  int     snoop_initial_credits = 32;
  longint reset_credit_mask     = 0;
  int     credit_backlog        = 0;
  int     slice_snoop_credits   = 0;
  longint snoop_request_total   = 0;
  int     stray_ids [$];

  // Responses set for a cycle. Each answers its id if the request left in an
  // earlier cycle and is a stray otherwise.
  int     timed_ids    [$];
  longint timed_cycles [$];

  // Last stray of each id, and requests that left in the cycle of one. Either
  // response may end such a request, so it may commit after the stray.
  longint stray_cycle  [256];
  bit     snoop_loose  [256];

  logic [39:0] request_log_addr  [$];
  int          request_log_id    [$];
  longint      request_log_cycle [$];

  // Request credits are held back while the slice holds this many, unless -1
  int          snoop_credit_limit = -1;

  function automatic bit line_may_snoop(logic [39:0] line);
    longint ignored;
    for (int id = oldest_id; id < next_id; id++) begin
      if (record_live[id % RECORDS] && record_addr[id % RECORDS] == line
          && class_now(id % RECORDS, ignored) != NEED_DEVICE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Own request answered before the commit
  function automatic void check_own_request(int slot);
    int id = record_snoop_id[slot];
    if (id < 0 || snoop_request_cycle[id] != record_snoop_at[slot])
      return;
    if ((snoop_waiting[id] && !snoop_loose[id]) || snoop_answer_cycle[id] >= cycle)
      fail($sformatf("write tag %h to line %h committed while its snoop request id %h of cycle %0d was outstanding",
                     record_tag[slot], record_addr[slot], id, record_snoop_at[slot]));
  endfunction

  function automatic void clear_responder();
    for (int id = 0; id < 256; id++) begin
      snoop_waiting[id] = 1'b0;
      snoop_loose[id]   = 1'b0;
      stray_cycle[id]   = -1;
    end
    slice_snoop_credits = 0;
    credit_backlog      = snoop_initial_credits;
    stray_ids.delete();
    timed_ids.delete();
    timed_cycles.delete();
  endfunction

  // =========================================================================
  // Expected error counters
  // =========================================================================

  int expected_err_credit = 0;
  int expected_err_snoop  = 0;
  int expected_err_flip   = 0;

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  bit          axi_request     = 1'b0;
  bit          axi_is_write    = 1'b0;
  logic [11:0] axi_addr        = '0;
  logic [31:0] axi_wdata       = '0;
  logic [3:0]  axi_strb        = '1;
  bit          axi_done        = 1'b0;
  bit          axi_dropped     = 1'b0;
  logic [1:0]  axi_resp        = '0;
  logic [31:0] axi_rdata       = '0;
  int          axi_accept_wait = 0;
  int          axi_wait_limit  = 16;

  // Responses taken this many cfg_clk cycles after they are due
  int          axi_response_delay = 0;
  bit          axi_response_seen  = 1'b0;
  logic [1:0]  axi_response_held  = '0;
  logic [31:0] axi_response_rdata = '0;

  // A flip that the command in flight starts
  bit          axi_flip_mark    = 1'b0;
  logic [33:0] axi_flip_page    = '0;
  bit          axi_flip_to_host = 1'b0;

  int          axi_state        = AXI_IDLE;
  bit          axi_aw_done      = 1'b0;
  bit          axi_w_done       = 1'b0;
  longint      cfg_edges        = 0;
  longint      axi_present_edge = 0;
  longint      axi_accept_edge  = 0;
  bit          cfg_reset_seen   = 1'b0;

  // =========================================================================
  // Cycle engine
  // =========================================================================

  // Values for the next cycle, driven at the falling edge
  logic         next_rst_n          = 1'b0;
  logic         next_cfg_rst_n      = 1'b0;
  logic         next_d2h_valid      = 1'b0;
  logic [45:6]  next_d2h_addr       = '0;
  logic [63:0]  next_d2h_be         = '0;
  logic [511:0] next_d2h_data       = '0;
  logic [5:0]   next_d2h_queue      = '0;
  logic [11:0]  next_d2h_tag        = '0;
  logic         next_cmt_ready      = 1'b0;
  logic         next_snp_req_credit = 1'b0;
  logic         next_snp_rsp_valid  = 1'b0;
  logic [7:0]   next_snp_rsp_id     = '0;
  logic         next_awvalid        = 1'b0;
  logic [11:0]  next_awaddr         = '0;
  logic         next_wvalid         = 1'b0;
  logic [31:0]  next_wdata          = '0;
  logic [3:0]   next_wstrb          = '0;
  logic         next_arvalid        = 1'b0;
  logic [11:0]  next_araddr         = '0;
  logic         next_bready         = 1'b1;
  logic         next_rready         = 1'b1;

  // Reset requests from the test program, in cycles of their own clock
  int     core_reset_left = 16;
  int     cfg_reset_left  = 8;
  bit     reset_noise     = 1'b0;
  longint next_high_run   = 0;

  // Commit backpressure
  int     ready_pct       = 100;
  bit     ready_hold_low  = 1'b0;
  longint ready_low_from  = 0;
  longint ready_low_until = 0;
  int     ready_period    = 0;

  // Reset and phase as seen at the last rising edge
  bit     phase_seen      = 1'b0;
  bit     core_in_reset   = 1'b1;
  longint reset_low_run   = 0;
  longint since_reset     = 0;

  function automatic void clear_core_state();
    discard_all_writes();
    send_fifo.delete();
    sender_credits      = 0;
    credits_since_reset = 0;
    accepts_since_reset = 0;
    clear_responder();
    page_device.delete();
    flip_start.delete();
    flip_done.delete();
    flip_to_host.delete();
    expected_err_credit = 0;
    expected_err_snoop  = 0;
    expected_err_flip   = 0;
  endfunction

  // Outputs held low in reset. The slice registers rst_n before use, so its
  // outputs are allowed three more cycles after rst_n falls.
  function automatic void check_reset_outputs();
    if (reset_low_run >= 4 && (d2h_credit || cmt_valid || snp_req_valid))
      fail($sformatf("rst_n low for %0d cycles, yet d2h_credit %b cmt_valid %b snp_req_valid %b",
                     reset_low_run, d2h_credit, cmt_valid, snp_req_valid));
    if (!core_in_reset && since_reset < SWEEP_CYCLES_MIN && d2h_credit)
      fail($sformatf("d2h_credit %0d cycles after rst_n rose, before the bias caches can be cleared", since_reset));
  endfunction

  function automatic void watch_commit();
    if (core_in_reset) begin
      cmt_stalled = 1'b0;
      return;
    end

    // Hold while stalled
    if (cmt_stalled) begin
      if (!cmt_valid)
        fail("cmt_valid fell before its transfer");
      else if (cmt_addr != stalled_addr || cmt_be != stalled_be || cmt_data != stalled_data
               || cmt_queue != stalled_queue || cmt_tag != stalled_tag)
        fail($sformatf("commit outputs changed while stalled: tag %h became %h", stalled_tag, cmt_tag));
    end

    if (!cmt_valid) begin
      cmt_stalled = 1'b0;
      return;
    end
    if (!cmt_stalled)
      cmt_first_valid = cycle;
    if (cmt_ready) begin
      check_commit();
      cmt_stalled = 1'b0;
    end else begin
      cmt_stalled   = 1'b1;
      stalled_addr  = cmt_addr;
      stalled_be    = cmt_be;
      stalled_data  = cmt_data;
      stalled_queue = cmt_queue;
      stalled_tag   = cmt_tag;
    end
  endfunction

  function automatic void watch_snoop();
    int id = snp_req_id;
    if (core_in_reset)
      return;

    // Request channel
    if (snp_req_valid) begin
      snoop_request_total++;
      if (slice_snoop_credits <= 0)
        fail($sformatf("snoop request id %h line %h without a credit", snp_req_id, snp_req_addr));
      else
        slice_snoop_credits--;
      // A loose request is ended by the stray of its own cycle if the slice
      // reuses its id, and that stray is then no error.
      if (snoop_waiting[id] && snoop_loose[id])
        expected_err_snoop--;
      else if (snoop_waiting[id])
        fail($sformatf("second snoop request with id %h while one is outstanding", snp_req_id));
      if (!line_may_snoop(snp_req_addr))
        fail($sformatf("snoop request id %h for line %h, which has no outstanding host-bias write",
                       snp_req_id, snp_req_addr));
      snoop_waiting[id]       = 1'b1;
      snoop_addr[id]          = snp_req_addr;
      snoop_request_cycle[id] = cycle;
      snoop_due[id]           = snoop_hold ? HELD : cycle + $urandom_range(snoop_delay_max, snoop_delay_min);
      snoop_loose[id]         = (stray_cycle[id] == cycle);
      if (snoop_loose[id]) begin
        pool_addr.push_back(snp_req_addr);
        pool_request.push_back(cycle);
        pool_response.push_back(cycle);
      end
      request_log_addr.push_back(snp_req_addr);
      request_log_id.push_back(id);
      request_log_cycle.push_back(cycle);
      credit_backlog++;
    end

    // Credits given in this cycle count from the next one
    if (snp_req_credit)
      slice_snoop_credits++;
  endfunction

  function automatic void watch_credit();
    if (core_in_reset || !d2h_credit)
      return;
    sender_credits++;
    credits_since_reset++;
    credit_cycle[credits_since_reset % RECORDS] = cycle;
    last_credit_cycle = cycle;
    if (credits_since_reset == 1)
      first_credit_after_reset = cycle;
    if (sender_credits > D2H_CREDITS)
      fail($sformatf("the sender holds %0d D2H credits, more than the %0d ingress entries",
                     sender_credits, D2H_CREDITS));
  endfunction

  function automatic void plan_reset();
    if (core_reset_left > 0) begin
      next_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      next_rst_n = 1'b1;
    end
    next_high_run = next_rst_n ? next_high_run + 1 : 0;
  endfunction

  function automatic void plan_sender();
    logic [511:0] data;
    next_d2h_valid = 1'b0;
    if (!next_rst_n) begin
      if (reset_noise && $urandom_range(1)) begin
        next_d2h_valid = 1'b1;
        next_d2h_addr  = {$urandom, 8'($urandom)};
        next_d2h_queue = 6'($urandom);
        next_d2h_data  = random_line_data();
      end
      return;
    end
    generate_write();
    if (send_fifo.size() == 0 || send_fifo[0].not_before > cycle + 1)
      return;
    if (send_fifo[0].no_credit) begin
      if (sender_credits != 0) begin
        fail("bench: a write without credit was due while the sender held credits");
        void'(send_fifo.pop_front());
        return;
      end
      dropped_sent++;
      expected_err_credit++;
    end else begin
      if (sender_credits == 0)
        return;
      sender_credits--;
    end
    data = random_line_data();
    next_d2h_valid = 1'b1;
    next_d2h_addr  = send_fifo[0].line;
    next_d2h_be    = send_fifo[0].be;
    next_d2h_data  = data;
    next_d2h_queue = send_fifo[0].queue_number;
    next_d2h_tag   = send_fifo[0].no_credit ? 12'hfff : 12'(next_id);
    if (!send_fifo[0].no_credit && first_send_after_reset < 0)
      first_send_after_reset = cycle + 1;
    if (!send_fifo[0].no_credit)
      record_write(send_fifo[0].line, send_fifo[0].be, data, send_fifo[0].queue_number, cycle + 1);
    void'(send_fifo.pop_front());
  endfunction

  function automatic void plan_responder();
    int best = -1;
    next_snp_req_credit = 1'b0;
    next_snp_rsp_valid  = 1'b0;
    if (!next_rst_n) begin
      if (reset_noise) begin
        next_snp_req_credit = 1'($urandom);
        next_snp_rsp_valid  = 1'($urandom);
        next_snp_rsp_id     = 8'($urandom);
      end
      return;
    end

    // Request credits. Pulses set by a test for the first cycles after rst_n
    // rises come first, bit 0 standing for the first cycle with rst_n high.
    if (next_high_run <= 64 && reset_credit_mask[next_high_run - 1]) begin
      next_snp_req_credit = 1'b1;
    end else if (credit_backlog > 0 && (snoop_credit_limit < 0 || slice_snoop_credits < snoop_credit_limit)) begin
      next_snp_req_credit = 1'b1;
      credit_backlog--;
    end

    // Timed responses, then strays
    if (timed_ids.size() > 0 && timed_cycles[0] <= cycle + 1) begin
      if (timed_cycles[0] < cycle + 1)
        fail($sformatf("bench: response id %h set for cycle %0d is late", timed_ids[0], timed_cycles[0]));
      void'(timed_cycles.pop_front());
      if (snoop_waiting[timed_ids[0]])
        answer_snoop(timed_ids.pop_front());
      else
        send_stray(timed_ids.pop_front());
      return;
    end
    if (stray_ids.size() > 0) begin
      if (snoop_waiting[stray_ids[0]])
        fail($sformatf("bench: stray id %h is outstanding", stray_ids[0]));
      send_stray(stray_ids.pop_front());
      return;
    end

    for (int id = 0; id < 256; id++)
      if (snoop_waiting[id] && snoop_due[id] <= cycle + 1 && (best < 0 || snoop_due[id] < snoop_due[best]))
        best = id;
    if (best >= 0)
      answer_snoop(best);
  endfunction

  // Counted as a stray even if a request with its id leaves in its cycle
  function automatic void send_stray(int id);
    next_snp_rsp_valid = 1'b1;
    next_snp_rsp_id    = 8'(id);
    stray_cycle[id]    = cycle + 1;
    expected_err_snoop++;
  endfunction

  function automatic void answer_snoop(int id);
    next_snp_rsp_valid     = 1'b1;
    next_snp_rsp_id        = 8'(id);
    snoop_waiting[id]      = 1'b0;
    snoop_loose[id]        = 1'b0;
    snoop_answer_cycle[id] = cycle + 1;
    pool_addr.push_back(snoop_addr[id]);
    pool_request.push_back(snoop_request_cycle[id]);
    pool_response.push_back(cycle + 1);
  endfunction

  function automatic void plan_ready();
    if (ready_hold_low || (cycle + 1 >= ready_low_from && cycle + 1 < ready_low_until))
      next_cmt_ready = 1'b0;
    else if (ready_period > 0)
      next_cmt_ready = ((cycle + 1) % ready_period == 0);
    else if (ready_pct >= 100)
      next_cmt_ready = 1'b1;
    else
      next_cmt_ready = ($urandom_range(99) < ready_pct);
  endfunction

  // A response comes in the cycle after the transfer and holds until taken
  function automatic void check_response(logic [1:0] resp, logic [31:0] rdata);
    if (!axi_response_seen) begin
      if (cfg_edges != axi_accept_edge + 1)
        fail($sformatf("response to the access of %h came %0d cfg_clk cycles after the transfer",
                       axi_addr, cfg_edges - axi_accept_edge));
      axi_response_seen  = 1'b1;
      axi_response_held  = resp;
      axi_response_rdata = rdata;
    end else if (resp != axi_response_held || rdata != axi_response_rdata) begin
      fail($sformatf("response to the access of %h changed while waiting for its ready", axi_addr));
    end
  endfunction

  function automatic void axi_finish(logic [1:0] resp, logic [31:0] rdata);
    axi_resp  = resp;
    axi_rdata = rdata;
    axi_done  = 1'b1;
    axi_state = AXI_IDLE;
  endfunction

  // Drops the access in progress; a command not yet presented waits
  function automatic void axi_abort();
    next_awvalid = 1'b0;
    next_wvalid  = 1'b0;
    next_arvalid = 1'b0;
    next_bready  = 1'b1;
    next_rready  = 1'b1;
    if (axi_state != AXI_IDLE) begin
      axi_dropped = 1'b1;
      axi_finish(2'b11, '0);
    end
  endfunction

  // Slave behaviour at every cfg_clk edge
  function automatic void check_slave();
    if (!cfg_rst_n) begin
      if (cfg_reset_seen && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail("AXI4-Lite slave drives a ready or valid output while cfg_rst_n is low");
      return;
    end
    if (cfg_awready != cfg_wready)
      fail($sformatf("cfg_awready %b and cfg_wready %b differ", cfg_awready, cfg_wready));
    if (cfg_awready && !(cfg_awvalid && cfg_wvalid))
      fail("cfg_awready high without both cfg_awvalid and cfg_wvalid");
    if (cfg_arready && !cfg_arvalid)
      fail("cfg_arready high without cfg_arvalid");
    if (cfg_bvalid && axi_state != AXI_WRITE_RESP)
      fail("cfg_bvalid without a write waiting for it");
    if (cfg_rvalid && axi_state != AXI_READ_DATA)
      fail("cfg_rvalid without a read waiting for it");
    if (cfg_bvalid && cfg_bresp != OKAY && cfg_bresp != SLVERR)
      fail($sformatf("cfg_bresp %0d is neither OKAY nor SLVERR", cfg_bresp));
    if (cfg_rvalid && cfg_rresp != OKAY && cfg_rresp != SLVERR)
      fail($sformatf("cfg_rresp %0d is neither OKAY nor SLVERR", cfg_rresp));
  endfunction

  function automatic void on_write_accepted();
    if (axi_addr == REG_FLIP_CMD && axi_flip_mark) begin
      flip_start[axi_flip_page]   = cycle;
      flip_done[axi_flip_page]    = -1;
      flip_to_host[axi_flip_page] = axi_flip_to_host;
      axi_flip_mark = 1'b0;
    end
  endfunction

  function automatic void axi_edge();
    cfg_edges++;
    check_slave();
    cfg_reset_seen = !cfg_rst_n;

    // Reset for the next cfg_clk cycle
    if (cfg_reset_left > 0) begin
      next_cfg_rst_n = 1'b0;
      cfg_reset_left--;
    end else begin
      next_cfg_rst_n = 1'b1;
    end
    if (!cfg_rst_n)
      axi_abort();
    if (!next_cfg_rst_n) begin
      axi_abort();
      return;
    end

    case (axi_state)
      AXI_IDLE: begin
        if (axi_request) begin
          axi_request      = 1'b0;
          axi_aw_done      = 1'b0;
          axi_w_done       = 1'b0;
          axi_dropped       = 1'b0;
          axi_present_edge  = cfg_edges;
          axi_response_seen = 1'b0;
          next_bready       = (axi_response_delay == 0);
          next_rready       = (axi_response_delay == 0);
          if (axi_is_write) begin
            next_awvalid = 1'b1;
            next_awaddr  = axi_addr;
            next_wvalid  = 1'b1;
            next_wdata   = axi_wdata;
            next_wstrb   = axi_strb;
            axi_state    = AXI_WRITE_ADDR;
          end else begin
            next_arvalid = 1'b1;
            next_araddr  = axi_addr;
            axi_state    = AXI_READ_ADDR;
          end
        end
      end

      AXI_WRITE_ADDR: begin
        if (cfg_awvalid && cfg_awready) begin
          axi_aw_done  = 1'b1;
          next_awvalid = 1'b0;
        end
        if (cfg_wvalid && cfg_wready) begin
          axi_w_done  = 1'b1;
          next_wvalid = 1'b0;
        end
        if (axi_aw_done && axi_w_done) begin
          axi_accept_wait = int'(cfg_edges - axi_present_edge);
          axi_accept_edge = cfg_edges;
          axi_state       = AXI_WRITE_RESP;
          on_write_accepted();
        end else if (cfg_edges - axi_present_edge > axi_wait_limit) begin
          fail($sformatf("AXI4-Lite write to %h not accepted in %0d cfg_clk cycles", axi_addr, axi_wait_limit));
          axi_abort();
        end
      end

      AXI_WRITE_RESP: begin
        if (cfg_bvalid) begin
          check_response(cfg_bresp, '0);
          if (cfg_bready)
            axi_finish(cfg_bresp, '0);
          else if (cfg_edges - axi_accept_edge >= axi_response_delay)
            next_bready = 1'b1;
        end else if (axi_response_seen) begin
          fail($sformatf("cfg_bvalid fell before cfg_bready for the write to %h", axi_addr));
          axi_abort();
        end else if (cfg_edges - axi_accept_edge > 8) begin
          fail($sformatf("no write response to %h", axi_addr));
          axi_abort();
        end
      end

      AXI_READ_ADDR: begin
        if (cfg_arvalid && cfg_arready) begin
          next_arvalid    = 1'b0;
          axi_accept_wait = int'(cfg_edges - axi_present_edge);
          axi_accept_edge = cfg_edges;
          axi_state       = AXI_READ_DATA;
        end else if (cfg_edges - axi_present_edge > axi_wait_limit) begin
          fail($sformatf("AXI4-Lite read of %h not accepted in %0d cfg_clk cycles", axi_addr, axi_wait_limit));
          axi_abort();
        end
      end

      AXI_READ_DATA: begin
        if (cfg_rvalid) begin
          check_response(cfg_rresp, cfg_rdata);
          if (cfg_rready)
            axi_finish(cfg_rresp, cfg_rdata);
          else if (cfg_edges - axi_accept_edge >= axi_response_delay)
            next_rready = 1'b1;
        end else if (axi_response_seen) begin
          fail($sformatf("cfg_rvalid fell before cfg_rready for the read of %h", axi_addr));
          axi_abort();
        end else if (cfg_edges - axi_accept_edge > 8) begin
          fail($sformatf("no read data for %h", axi_addr));
          axi_abort();
        end
      end

      default: axi_state = AXI_IDLE;
    endcase
  endfunction

  always @(posedge clk) begin
    bit cfg_edge;
    cycle++;
    cfg_edge   = phase_seen;
    phase_seen = cfg_phase;

    // Reset state
    core_in_reset = !rst_n;
    if (core_in_reset) begin
      reset_low_run++;
      since_reset = 0;
      clear_core_state();
    end else begin
      reset_low_run = 0;
      since_reset++;
    end

    // Outputs of the ending cycle
    check_reset_outputs();
    watch_commit();
    watch_snoop();
    watch_credit();
    if (cycle % 256 == 0)
      prune_pool();

    // Inputs of the next cycle
    plan_reset();
    plan_sender();
    plan_responder();
    plan_ready();
    if (cfg_edge)
      axi_edge();

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  always @(negedge clk) begin
    cfg_phase      <= !cfg_phase;
    rst_n          <= next_rst_n;
    cfg_rst_n      <= next_cfg_rst_n;
    d2h_valid      <= next_d2h_valid;
    d2h_addr       <= next_d2h_addr;
    d2h_be         <= next_d2h_be;
    d2h_data       <= next_d2h_data;
    d2h_queue      <= next_d2h_queue;
    d2h_tag        <= next_d2h_tag;
    cmt_ready      <= next_cmt_ready;
    snp_req_credit <= next_snp_req_credit;
    snp_rsp_valid  <= next_snp_rsp_valid;
    snp_rsp_id     <= next_snp_rsp_id;
    cfg_awvalid    <= next_awvalid;
    cfg_awaddr     <= next_awaddr;
    cfg_wvalid     <= next_wvalid;
    cfg_wdata      <= next_wdata;
    cfg_wstrb      <= next_wstrb;
    cfg_bready     <= next_bready;
    cfg_arvalid    <= next_arvalid;
    cfg_araddr     <= next_araddr;
    cfg_rready     <= next_rready;
  end

  // =========================================================================
  // Test program
  // =========================================================================

  // Entries of one bank held for the same-line test
  int sameline_request [64];
  int sameline_record  [64];

  // Writes of the flip hold rounds, by queue and by held write
  int blocker_record [64];
  int blocker_snoop  [64];
  int held_record    [64];
  int held_snoop     [64];
  int held_queue     [64];

  // Class methods are not inlined at each call, which keeps the build small
  class Program;


    static task wait_cycles(longint count);
      repeat (count) @(negedge clk);
    endtask

    static task cfg_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                              output logic [1:0] resp, output logic [31:0] rdata);
      @(negedge clk);
      axi_is_write = write;
      axi_addr     = addr;
      axi_wdata    = data;
      axi_strb     = strb;
      axi_done     = 1'b0;
      axi_request  = 1'b1;
      while (!axi_done)
        @(negedge clk);
      resp  = axi_resp;
      rdata = axi_rdata;
    endtask

    static task cfg_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
      logic [31:0] ignored;
      cfg_access(1'b1, addr, data, 4'hf, resp, ignored);
    endtask

    static task cfg_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      cfg_access(1'b0, addr, '0, 4'h0, resp, data);
    endtask

    static task expect_write(logic [11:0] addr, logic [31:0] data, logic [1:0] expected, string what);
      logic [1:0] resp;
      cfg_write(addr, data, resp);
      if (resp !== expected)
        fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, addr, resp, expected));
    endtask

    static task expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask,
                               logic [1:0] expected_resp, string what);
      logic [31:0] data;
      logic [1:0]  resp;
      cfg_read(addr, data, resp);
      if (resp !== expected_resp)
        fail($sformatf("%s: read of %h answered %0d, expected %0d", what, addr, resp, expected_resp));
      else if (expected_resp == OKAY && ((data ^ expected) & mask) != 0)
        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, addr, data, expected, mask));
    endtask

    static task read_ok(logic [11:0] addr, output logic [31:0] data, input string what);
      logic [1:0] resp;
      cfg_read(addr, data, resp);
      if (resp !== OKAY)
        fail($sformatf("%s: read of %h answered %0d", what, addr, resp));
    endtask

    // Both resets, then wait for the bias caches to clear
    static task reset_slice();
      @(negedge clk);
      core_reset_left = 16;
      cfg_reset_left  = 6;
      wait_cycles(20);
      wait_core_ready();
    endtask

    static task core_reset(int cycles);
      @(negedge clk);
      core_reset_left = cycles;
      wait_cycles(cycles + 1);
    endtask

    static task cfg_reset(int cfg_cycles);
      bit was_snoop_all = snoop_all;
      @(negedge clk);
      if (was_snoop_all)
        snoop_all_unsure = 1'b1;
      cfg_reset_left = cfg_cycles;
      wait_cycles(2 * cfg_cycles + 4);
      if (was_snoop_all) begin
        wait_cycles(24);
        snoop_all        = 1'b0;
        snoop_all_unsure = 1'b0;
      end
    endtask

    static task wait_core_ready();
      logic [31:0] status;
      longint      start = cycle;
      do begin
        read_ok(REG_STATUS, status, "core ready poll");
        if (cycle - start > 1000) begin
          fail("STATUS core ready not set within 1000 cycles of reset");
          return;
        end
      end while (!status[0]);
      if (status != 32'h1)
        fail($sformatf("STATUS after reset is %h, expected 1", status));
      while (credits_since_reset < D2H_CREDITS && cycle - start < 1000)
        @(negedge clk);
      if (credits_since_reset < D2H_CREDITS)
        fail($sformatf("only %0d D2H credits returned after reset", credits_since_reset));
    endtask

    static task read_tracker_entries(output int entries);
      logic [31:0] param;
      read_ok(REG_PARAM, param, "PARAM");
      entries = param[7:0];
      if (entries < 32 || entries > 64)
        fail($sformatf("PARAM tracker entries %0d outside 32 to 64", entries));
    endtask

    static task set_snoop_all(bit value);
      @(negedge clk);
      snoop_all_unsure = 1'b1;
      expect_write(REG_CTRL, 32'(value), OKAY, "CTRL");
      wait_cycles(24);
      snoop_all        = value;
      snoop_all_unsure = 1'b0;
    endtask

    // Starts a flip and returns once its FLIP_CMD write has been answered
    static task start_flip(logic [33:0] page, bit to_device, logic [1:0] expected_resp);
      expect_write(REG_FLIP_PAGE_LO, page[31:0], OKAY, "FLIP_PAGE_LO");
      expect_write(REG_FLIP_PAGE_HI, 32'(page[33:32]), OKAY, "FLIP_PAGE_HI");
      axi_flip_page    = page;
      axi_flip_to_host = !to_device;
      axi_flip_mark    = (expected_resp == OKAY);
      expect_write(REG_FLIP_CMD, 32'(to_device), expected_resp, "FLIP_CMD");
      axi_flip_mark    = 1'b0;
    endtask

    // Polls STATUS until the flip ends and checks its outcome
    static task finish_flip(logic [33:0] page, bit to_device, bit refused, int limit);
      logic [31:0] status;
      longint      start = cycle;
      do begin
        read_ok(REG_STATUS, status, "flip poll");
        if (cycle - start > limit) begin
          fail($sformatf("flip of page %h still busy after %0d cycles", page, limit));
          return;
        end
      end while (status[1]);
      if (status[2] != refused || status[3] != !refused || !status[0])
        fail($sformatf("flip of page %h to %s: STATUS %h, expected refused %b complete %b",
                       page, to_device ? "device" : "host", status, refused, !refused));
      flip_done[page] = cycle;
      if (refused) begin
        flip_to_host[page] = 1'b0;
        expected_err_flip++;
      end else if (to_device) begin
        page_device[page] = 1'b1;
      end else begin
        page_device.delete(page);
      end
    endtask

    static task flip_page(logic [33:0] page, bit to_device);
      bit refused = to_device && !page_device.exists(page) && device_pages_in_set(page) >= 2;
      start_flip(page, to_device, OKAY);
      finish_flip(page, to_device, refused, 2000);
    endtask

    static task send(logic [39:0] line, logic [5:0] queue_number, logic [63:0] be = '1,
                        longint not_before = 0, bit no_credit = 1'b0);
      send_t entry;
      entry.line       = line;
      entry.queue_number = queue_number;
      entry.be         = be;
      entry.not_before = not_before;
      entry.no_credit  = no_credit;
      send_fifo.push_back(entry);
    endtask

    // Sends one write and returns its record number once it is on the port
    static task send_now(logic [39:0] line, logic [5:0] queue_number, output int id);
      int previous = next_id;
      send(line, queue_number, random_byte_enables());
      while (next_id == previous)
        @(negedge clk);
      id = previous;
    endtask

    static task wait_commit(int id, int limit);
      longint start = cycle;
      while (record_live[id % RECORDS] && id >= oldest_id) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("write tag %h to line %h not committed within %0d cycles",
                         record_tag[id % RECORDS], record_addr[id % RECORDS], limit));
          return;
        end
      end
    endtask

    static task wait_request(logic [39:0] line, int count, output int id, input int limit, input int from = 0);
      longint start = cycle;
      int     seen;
      id = -1;
      forever begin
        seen = 0;
        for (int entry = from; entry < request_log_addr.size(); entry++) begin
          if (request_log_addr[entry] == line) begin
            seen++;
            if (seen == count) begin
              id = request_log_id[entry];
              return;
            end
          end
        end
        if (cycle - start > limit) begin
          fail($sformatf("no snoop request number %0d for line %h within %0d cycles", count, line, limit));
          return;
        end
        @(negedge clk);
      end
    endtask

    static task release_snoop(int id, longint when = 0);
      if (!snoop_waiting[id]) begin
        fail($sformatf("bench: snoop id %h is not waiting", id));
        return;
      end
      snoop_due[id] = (when > cycle) ? when : cycle + 1;
    endtask

    static task release_all_snoops();
      for (int id = 0; id < 256; id++)
        if (snoop_waiting[id] && snoop_due[id] == HELD)
          snoop_due[id] = cycle + 1 + id % 4;
    endtask

    static task stop_generator();
      @(negedge clk);
      generator_left = 0;
      generator      = GEN_NONE;
    endtask

    static task drain(int limit);
      longint start = cycle;
      int     slot;
      while (send_fifo.size() != 0 || live_count != 0) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          slot = oldest_id % RECORDS;
          fail($sformatf("%0d writes not committed within %0d cycles; oldest tag %h line %h queue %0d accepted in cycle %0d",
                         live_count, limit, record_tag[slot], record_addr[slot], record_queue[slot], record_accept[slot]));
          return;
        end
      end
    endtask

    static task check_error_counters(string what);
      expect_read(REG_ERR_CREDIT, 32'(expected_err_credit), '1, OKAY, {what, ": ERR_CREDIT"});
      expect_read(REG_ERR_SNOOP,  32'(expected_err_snoop),  '1, OKAY, {what, ": ERR_SNOOP"});
      expect_read(REG_ERR_FLIP,   32'(expected_err_flip),   '1, OKAY, {what, ": ERR_FLIP"});
      expect_read(REG_ERR_RETURN, 32'h0,                    '1, OKAY, {what, ": ERR_RETURN"});
    endtask

    static function real rate_per_kcycle(longint commits, longint cycles);
      return (cycles > 0) ? 1000.0 * commits / cycles : 0.0;
    endfunction

    static task measure_window(longint warm, longint length, output real rate);
      longint start_commits;
      longint start_cycle;
      wait_cycles(warm);
      start_commits = commit_total;
      start_cycle   = cycle;
      wait_cycles(length);
      rate = rate_per_kcycle(commit_total - start_commits, cycle - start_cycle);
    endtask

    // Device-bias pages, one set each
    static task make_device_pages(logic [33:0] first, int count);
      for (int index = 0; index < count; index++)
        flip_page(first + 34'(index), 1'b1);
    endtask

    static function void fill_pool(logic [33:0] first, int pages);
      line_pool.delete();
      add_pool(first, pages);
    endfunction

    static function void add_pool(logic [33:0] first, int pages);
      for (int page = 0; page < pages; page++)
        for (int index = 0; index < 64; index++)
          line_pool.push_back(line_of(first + 34'(page), index));
    endfunction

    // Writes known to be held by a flip to host need a response after its start
    static function void pin_host(int first_id, int last_id, longint after);
      for (int id = first_id; id <= last_id; id++) begin
        record_pinned[id % RECORDS] = 1'b1;
        record_need[id % RECORDS]   = NEED_HOST;
        record_after[id % RECORDS]  = after;
      end
    endfunction

    // Own request of a write, taken from the request log
    static function void mark_request(int id, int request);
      record_snoop_id[id % RECORDS] = request;
      record_snoop_at[id % RECORDS] = snoop_request_cycle[request];
    endfunction

    `include "iwt_tb_tests.svh"

  endclass

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int queue_number = 0; queue_number < 64; queue_number++) begin
      queue_head[queue_number] = 0;
      queue_tail[queue_number] = 0;
    end
    for (int slot = 0; slot < RECORDS; slot++)
      record_live[slot] = 1'b0;
    clear_responder();

    case (test_name)
      "workload":     Program::test_workload();
      "latency":      Program::test_latency();
      "host":         Program::test_host();
      "random":       Program::test_random();
      "sameline":     Program::test_sameline();
      "flip":         Program::test_flip();
      "backpressure": Program::test_backpressure();
      "resets":       Program::test_resets();
      "errors":       Program::test_errors();
      "onebank":      Program::test_onebank();
      "lists":        Program::test_lists();
      "registers":    Program::test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d writes accepted, %0d committed, %0d without credit, %0d snoop requests, latency up to %0d cycles",
             test_name, accept_total, commit_total, dropped_sent, snoop_request_total, latency_max);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
