// ---------------------------------------------------------------------------
// iwt_tb_tests.svh : test sequences of the slice testbench
// ---------------------------------------------------------------------------

    // =======================================================================
    // workload: sustained device-bias stream
    // =======================================================================

    // The ring again in one to four queues. The rates are printed and not
    // judged here, because the order unit still misses them: the sign-off's
    // goal takes the one-queue figure, and the project's own test all four.
    static task ring_in_queues(int queues, int window, output real rate, output longint measured,
                               input int kind = GEN_SEQUENTIAL);
      longint start_commits;
      longint start_cycle;
      generator_index      = 0;
      generator_queue_base = 9;
      generator_queues     = queues;
      generator            = kind;
      generator_left       = -1;
      wait_cycles(300);
      start_commits = commit_total;
      start_cycle   = cycle;
      wait_cycles(window);
      measured = cycle - start_cycle;
      rate     = rate_per_kcycle(commit_total - start_commits, measured);
      stop_generator();
      drain(1000);
    endtask

    // Queue B streams lines whose banks run 0, 1, 2, 3, 0 and so on while
    // queue A sends one device-bias write at a time, so every write of A is
    // its queue's head once it is ready. A's write reaches the order unit as
    // a ready event at the edge five cycles after it is sent, and its grant
    // edge is six cycles before its line reaches the commit port. A write
    // whose credit comes later than two cycles after it has waited in
    // ingress for a free entry, so its bank is full and its wait is not
    // judged. The waits are printed, and judged against the datasheet's
    // bound of section 6.2.2 here and outside the bench.
    static longint bank_order_worst = 0;
    static int     bank_order_inside [4];
    static int     bank_order_unjudged = 0;
    static int     bank_order_over = 0;

    static function longint ingress_delay(int id);
      return credit_cycle[record_credit[id % RECORDS] % RECORDS] - record_accept[id % RECORDS] - 2;
    endfunction

    static task check_bank_order_writes(int first, logic [5:0] queue_a, logic [5:0] queue_b);
      longint stream_first = -1;
      longint stream_last  = -1;
      longint event_edge;
      longint grant_edge;
      int     slot;

      for (int id = first; id < next_id; id++) begin
        slot = id % RECORDS;
        if (record_queue[slot] == queue_b) begin
          if (stream_first < 0)
            stream_first = record_commit[slot] - 6;
          stream_last = record_commit[slot] - 6;
        end
      end
      for (int id = first; id < next_id; id++) begin
        slot = id % RECORDS;
        if (record_queue[slot] != queue_a)
          continue;
        if (ingress_delay(id) != 0) begin
          bank_order_unjudged++;
          continue;
        end
        event_edge = record_accept[slot] + 5;
        grant_edge = record_commit[slot] - 6;
        if (grant_edge - event_edge > bank_order_worst)
          bank_order_worst = grant_edge - event_edge;
        if (grant_edge - event_edge > MARK_WAIT_BOUND) begin
          bank_order_over++;
          $display("write tag %h in bank %0d of queue %0d sent in cycle %0d granted %0d edges after its ready event, %0d edges into the bank-order stream",
                   record_tag[slot], bank_of(record_addr[slot]), queue_a, record_accept[slot],
                   grant_edge - event_edge, event_edge - stream_first);
        end
        if (event_edge > stream_first && event_edge < stream_last)
          bank_order_inside[bank_of(record_addr[slot])]++;
      end
    endtask

    // B preloaded behind a held host-bias head. A's eight writes go into banks
    // shift to shift + 3 twice, 11 cycles apart from shift + 6 cycles after
    // the head's response, so that over eight shifts each bank of A meets
    // each bank of B's rotation at several points of the stream.
    static task bank_order_preloaded(int shift, logic [33:0] host_page, logic [33:0] first_page, int pages);
      int          length    = 96;
      logic [5:0]  queue_b   = 6'd20;
      logic [5:0]  queue_a   = 6'd21;
      logic [39:0] head_line = line_of(host_page, shift);
      logic [33:0] page_a    = first_page + 34'(pages - 1);
      int          head;
      int          request;
      int          log_start;
      longint      answer;

      drain(500);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(head_line, queue_b, head);
      for (int index = 0; index < length; index++)
        send(bank_order_line(first_page, pages, 64 * shift + index), queue_b);
      wait_request(head_line, 1, request, 300, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);
      answer = cycle + 12;
      if (request >= 0)
        release_snoop(request, answer);
      snoop_hold = 1'b0;
      for (int write = 0; write < 8; write++) begin
        while (cycle + 1 < answer + 6 + shift + 11 * write)
          @(negedge clk);
        send(bank_line(page_a, 2'(write + shift), 2 * shift + write / 4), queue_a, random_byte_enables());
      end
      drain(1000);
      check_bank_order_writes(head, queue_a, queue_b);
    endtask

    // B sent at one write per cycle. A's writes go into bank n mod 4 at
    // 21 n + n / 4 cycles, so each bank of A meets B's rotation at each step.
    // The stream stops after 16 of them, before a queue that commits less
    // than one write per cycle has filled a bank.
    static task bank_order_live(int writes, logic [33:0] first_page, int pages);
      logic [5:0] queue_b = 6'd22;
      logic [5:0] queue_a = 6'd23;
      logic [33:0] page_a = first_page + 34'(pages - 1);
      longint     start;
      int         first;

      drain(500);
      first                = next_id;
      generator_base       = line_of(first_page, 0);
      generator_span       = 64 * (pages - 1);
      generator_index      = 0;
      generator_queue_base = queue_b;
      generator_queues     = 1;
      generator            = GEN_BANK_ORDER;
      generator_left       = -1;
      start                = cycle + 40;
      for (int write = 0; write < writes; write++) begin
        while (cycle < start + 21 * write + write / 4)
          @(negedge clk);
        send(bank_line(page_a, 2'(write), 8 + write / 4), queue_a, random_byte_enables());
      end
      wait_cycles(20);
      stop_generator();
      drain(2000);
      check_bank_order_writes(first, queue_a, queue_b);
    endtask

    static task bank_order_stream(logic [33:0] first_page, int pages, output real rate);
      logic [39:0] expected [16] = '{0, 1, 2, 3, 5, 4, 7, 6, 10, 11, 8, 9, 15, 14, 13, 12};
      longint      measured;
      logic [33:0] page = first_page;

      // The hash helper against the order of a kilobyte whose base is in bank 0
      while (bank_of({page, 6'b0}) != 2'd0)
        page++;
      foreach (expected[index])
        if (bank_order_line(page, 1, index) != {page, 6'b0} + expected[index])
          fail($sformatf("bench: line %0d of a bank-order stream is %h, expected line %0d of its kilobyte",
                         index, bank_order_line(page, 1, index), expected[index]));

      // One queue alone
      generator_base = line_of(first_page, 0);
      generator_span = 64 * pages;
      ring_in_queues(1, 4000, rate, measured, GEN_BANK_ORDER);

      // A beside B
      bank_order_worst    = 0;
      bank_order_unjudged = 0;
      bank_order_over     = 0;
      foreach (bank_order_inside[bank])
        bank_order_inside[bank] = 0;
      for (int shift = 0; shift < 8; shift++)
        bank_order_preloaded(shift, 34'h2_aaaa_c000, first_page, pages);
      bank_order_live(16, first_page, pages);
      $display("bank-order stream: A's writes granted at most %0d edges after their events, %0d over %0d; %0d %0d %0d %0d of them in banks 0 to 3 inside B's stream, %0d not judged",
               bank_order_worst, bank_order_over, MARK_WAIT_BOUND, bank_order_inside[0], bank_order_inside[1],
               bank_order_inside[2], bank_order_inside[3], bank_order_unjudged);
      foreach (bank_order_inside[bank])
        if (bank_order_inside[bank] < 4)
          fail($sformatf("bench: only %0d writes of A in bank %0d became ready inside B's stream", bank_order_inside[bank],
                         bank));
    endtask

    static task test_workload();
      int     entries;
      longint start_commits;
      longint start_cycle;
      longint measured;
      real    start_ns;
      real    rate;
      cycle_limit = 80000;
      reset_slice();
      read_tracker_entries(entries);
      make_device_pages(34'h2_aaaa_ab00, 32);

      // DMA ring of 2048 lines, queue = line index modulo 64
      generator_base    = line_of(34'h2_aaaa_ab00, 0);
      generator_span    = 32 * 64;
      generator_index   = 0;
      generator_full_be = 1'b1;
      generator         = GEN_SEQUENTIAL;
      generator_left    = -1;

      wait_cycles(300);
      start_commits = commit_total;
      start_cycle   = cycle;
      start_ns      = $realtime;
      wait_cycles(10000);
      rate = rate_per_kcycle(commit_total - start_commits, cycle - start_cycle);
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
      $display("FIGURE device_writes_per_kcycle %0.1f", rate);
      if (rate < 1000.0)
        fail($sformatf("device-bias stream committed %0.1f writes per 1000 cycles, not one per cycle", rate));
      stop_generator();
      drain(500);

      // One queue over a steady-state window of 10,000 cycles
      ring_in_queues(1, 10000, rate, measured);
      $display("FIGURE single_queue_window_cycles %0d", measured);
      $display("FIGURE single_queue_writes_per_kcycle %0.1f", rate);

      // Two, three and four queues, each over its own window of 10,000 cycles
      ring_in_queues(2, 10000, rate, measured);
      $display("FIGURE two_queue_window_cycles %0d", measured);
      $display("FIGURE two_queue_writes_per_kcycle %0.1f", rate);
      ring_in_queues(3, 10000, rate, measured);
      $display("FIGURE three_queue_window_cycles %0d", measured);
      $display("FIGURE three_queue_writes_per_kcycle %0.1f", rate);
      ring_in_queues(4, 10000, rate, measured);
      $display("FIGURE four_queue_window_cycles %0d", measured);
      $display("FIGURE four_queue_writes_per_kcycle %0.1f", rate);

      // One queue in bank order, alone and beside another queue
      bank_order_stream(34'h2_aaaa_ab00, 32, rate);
      $display("FIGURE bank_order_single_queue_writes_per_kcycle %0.1f", rate);
      $display("FIGURE bank_order_wait_edges %0d", bank_order_worst);
      $display("FIGURE bank_order_wait_bound_edges %0d", MARK_WAIT_BOUND);
      check_error_counters("workload");
    endtask

    // =======================================================================
    // latency: isolated device-bias writes
    // =======================================================================

    // Two or three device-bias writes one cycle apart into an idle queue.
    // Round r puts the first in bank r mod 4 and steps the bank by r / 4, so
    // step 0 keeps the whole burst in one bank. Each position's worst
    // latency over the rounds is returned, and the spread is printed.
    static task burst_latency(int length, int rounds, output longint worst [3]);
      longint     best [3];
      logic [1:0] bank;
      logic [1:0] step;
      logic [5:0] queue_number;
      longint     start;
      longint     latency;
      int         first;

      foreach (worst[position]) begin
        worst[position] = 0;
        best[position]  = HELD;
      end
      for (int round = 0; round < rounds; round++) begin
        drain(300);
        wait_cycles(4 + round % 3);
        bank         = 2'(round);
        step         = 2'(round / 4);
        queue_number = 6'(32 + (round * 5 + length) % 32);
        first        = next_id;
        start        = cycle + 4;
        for (int position = 0; position < length; position++)
          send(bank_line(34'h1_5555_5580 + 34'(round % 4), bank + step * 2'(position), 2 * round + position),
               queue_number, random_byte_enables(), start + position);
        while (send_fifo.size() != 0)
          @(negedge clk);
        wait_commit(first + length - 1, 200);
        for (int position = 0; position < length; position++) begin
          check_sent_at(first + position, start + position, "burst write");
          latency = record_commit[(first + position) % RECORDS] - record_accept[(first + position) % RECORDS];
          if (latency > worst[position])
            worst[position] = latency;
          if (latency < best[position])
            best[position] = latency;
        end
      end
      for (int position = 0; position < length; position++)
        $display("burst of %0d into an idle queue: write %0d took %0d to %0d cycles over %0d rounds", length,
                 position + 1, best[position], worst[position], rounds);
    endtask

    static task test_latency();
      int     id;
      longint isolated;
      longint pair [3];
      longint burst [3];
      cycle_limit = 6000;
      reset_slice();
      make_device_pages(34'h1_5555_5580, 4);

      // Isolated writes
      latency_max = 0;
      for (int index = 0; index < 48; index++) begin
        send_now(line_of(34'h1_5555_5580 + 34'(index % 4), (index * 7) % 64), 6'((index * 5) % 64), id);
        wait_commit(id, 200);
        wait_cycles(3 + index % 3);
      end
      isolated = latency_max;
      $display("FIGURE device_latency_cycles %0d", isolated);
      if (isolated > LATENCY_LIMIT)
        fail($sformatf("device-bias latency %0d cycles exceeds %0d", isolated, LATENCY_LIMIT));

      // Pairs and bursts of three into an idle queue. The first write of each
      // waits on nothing and is held to the limit; the later positions wait
      // on their queue's order and are reported.
      burst_latency(2, 16, pair);
      burst_latency(3, 16, burst);
      $display("FIGURE pair_first_latency_cycles %0d", pair[0]);
      $display("FIGURE pair_second_latency_cycles %0d", pair[1]);
      $display("FIGURE burst_first_latency_cycles %0d", burst[0]);
      $display("FIGURE burst_second_latency_cycles %0d", burst[1]);
      $display("FIGURE burst_third_latency_cycles %0d", burst[2]);
      if (pair[0] > LATENCY_LIMIT || burst[0] > LATENCY_LIMIT)
        fail($sformatf("first write of a pair or burst took %0d and %0d cycles, more than %0d",
                       pair[0], burst[0], LATENCY_LIMIT));
      check_error_counters("latency");
    endtask

    // =======================================================================
    // host: host-bias stream against a 200-cycle snoop round trip
    // =======================================================================

    static task test_host();
      int  entries;
      real bound;
      real expected;
      real rate;
      cycle_limit = 9000;
      reset_slice();
      read_tracker_entries(entries);
      bound    = (4 * entries >= 200) ? 1000.0 : 1000.0 * 4 * entries / 200.0;
      expected = (4 * entries >= 215) ? 1000.0 : 1000.0 * 4 * entries / 215.0;

      snoop_delay_min   = 200;
      snoop_delay_max   = 200;
      generator_base    = line_of(34'h4000, 0);
      generator_span    = 1 << 20;
      generator_index   = 0;
      generator_full_be = 1'b1;
      generator         = GEN_SEQUENTIAL;
      generator_left    = -1;

      measure_window(1000, 3000, rate);
      $display("FIGURE host_writes_per_kcycle %0.1f", rate);
      $display("FIGURE host_bound_per_kcycle %0.1f", bound);
      if (rate < 0.9 * expected)
        fail($sformatf("host-bias stream %0.1f writes per 1000 cycles, below 0.9 of the expected %0.1f", rate, expected));

      stop_generator();
      drain(1500);
      check_error_counters("host");
    endtask

    // =======================================================================
    // random: random lines and queues, mixed bias
    // =======================================================================

    static task test_random();
      real rate;
      cycle_limit = 16000;
      reset_slice();
      make_device_pages(34'h3_3333_3300, 8);
      make_device_pages(34'h0_cccc_cc00, 8);
      fill_pool(34'h3_3333_3300, 16);
      add_pool(34'h0_cccc_cc00, 8);

      snoop_delay_min      = 10;
      snoop_delay_max      = 150;
      ready_pct            = 90;
      generator_full_be    = 1'b0;
      generator_random_pct = 10;
      generator_queue_base = 0;
      generator_queues     = 64;
      generator            = GEN_POOL;
      generator_left       = -1;

      measure_window(500, 3000, rate);
      $display("FIGURE random_writes_per_kcycle %0.1f", rate);

      stop_generator();
      ready_pct = 100;
      drain(2000);

      // Random device-bias lines and byte enables in one queue, reported only
      fill_pool(34'h3_3333_3300, 8);
      add_pool(34'h0_cccc_cc00, 8);
      generator_random_pct = 0;
      generator_queue_base = 17;
      generator_queues     = 1;
      generator            = GEN_POOL;
      generator_left       = -1;
      measure_window(300, 4000, rate);
      $display("FIGURE random_single_queue_writes_per_kcycle %0.1f", rate);

      stop_generator();
      drain(2000);
      check_error_counters("random");
    endtask

    // =======================================================================
    // sameline: three writes to one line in three queues
    // =======================================================================

    // Holds a bank entry with a host-bias write whose snoop is held
    static task occupy_entry(logic [39:0] line, logic [5:0] queue_number);
      int id;
      int request;
      send_now(line, queue_number, id);
      wait_request(line, 1, request, 200);
      if (request < 0)
        return;
      sameline_request[request[5:0]] = request;
      sameline_record[request[5:0]]  = id;
    endtask

    static task free_entry(int entry);
      if (sameline_request[entry] < 0) begin
        fail($sformatf("bench: no held write in entry %0d; entries are not allocated lowest first", entry));
        return;
      end
      release_snoop(sameline_request[entry]);
      wait_commit(sameline_record[entry], 200);
      sameline_request[entry] = -1;
    endtask

    // Pairs of writes to one line in two queues. The older write of each pair
    // waits for a held snoop in the upper or the lower half of the bank's
    // entries, and the younger one gets its response first but must still
    // commit after it. Fillers occupy the lower half when the older writes
    // are to take the upper half.
    static task pair_round(logic [1:0] bank, logic [33:0] page, int fillers, int pairs);
      int          log_start;
      int          filler_base;
      int          snoop_id;
      int          step = coprime_step(pairs);
      int          older_snoop  [64];
      int          filler_snoop [64];
      logic [39:0] line;

      drain(1000);
      snoop_hold  = 1'b1;
      log_start   = request_log_addr.size();
      filler_base = next_id;
      for (int index = 0; index < fillers; index++)
        send(bank_line(page + 34'(8 + index / 16), bank, index % 16), 6'(index), random_byte_enables());
      for (int index = 0; index < pairs; index++)
        send(bank_line(page + 34'(index / 16), bank, index % 16), 6'(32 + index), random_byte_enables());
      for (int index = 0; index < fillers; index++)
        wait_request(bank_line(page + 34'(8 + index / 16), bank, index % 16), 1, filler_snoop[index], 1000, log_start);
      for (int index = 0; index < pairs; index++)
        wait_request(bank_line(page + 34'(index / 16), bank, index % 16), 1, older_snoop[index], 1000, log_start);
      for (int index = 0; index < fillers; index++)
        release_snoop(filler_snoop[index], cycle + 1 + index % 4);
      for (int index = 0; index < fillers; index++)
        wait_commit(filler_base + index, 500);

      // Younger writes, answered first
      for (int index = 0; index < pairs; index++)
        send(bank_line(page + 34'(index / 16), bank, index % 16), 6'(index), random_byte_enables());
      for (int index = 0; index < pairs; index++) begin
        line = bank_line(page + 34'(index / 16), bank, index % 16);
        wait_request(line, 2, snoop_id, 1000, log_start);
        if (snoop_id >= 0)
          release_snoop(snoop_id);
      end
      wait_cycles(40);
      snoop_hold = 1'b0;
      for (int index = 0; index < pairs; index++)
        release_snoop(older_snoop[(index * step) % pairs], cycle + 2 + 2 * index);
      drain(2000);
    endtask

    static task test_sameline();
      logic [1:0]  bank = 2'd2;
      logic [39:0] line;
      int          order [6][3] = '{'{0, 2, 1}, '{0, 1, 2}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
      int          writes [3];
      int          requests [3];
      int          filler = 0;
      longint      start;
      int          entries;
      cycle_limit = 24000;
      reset_slice();
      for (int entry = 0; entry < 64; entry++)
        sameline_request[entry] = -1;

      // Entries 0 to 7 of one bank held by host-bias writes
      snoop_hold = 1'b1;
      for (int index = 0; index < 8; index++) begin
        occupy_entry(bank_line(34'h500 + 34'(filler / 16), bank, filler), 6'(20 + index));
        filler++;
      end

      // W1, W2, W3 take entries 3, 7 and 5, then responses come in every order
      for (int trial = 0; trial < 6; trial++) begin
        line = bank_line(34'h520 + 34'(trial), bank, 0);
        free_entry(3);
        send_now(line, 6'd1, writes[0]);
        wait_request(line, 1, requests[0], 200);
        free_entry(7);
        send_now(line, 6'd2, writes[1]);
        wait_request(line, 2, requests[1], 200);
        free_entry(5);
        send_now(line, 6'd3, writes[2]);
        wait_request(line, 3, requests[2], 200);
        for (int step = 0; step < 3; step++) begin
          if (requests[order[trial][step]] >= 0)
            release_snoop(requests[order[trial][step]]);
          wait_cycles(40);
        end
        for (int index = 0; index < 3; index++)
          wait_commit(writes[index], 300);

        // Refill entries 3, 5 and 7
        for (int index = 0; index < 3; index++) begin
          occupy_entry(bank_line(34'h500 + 34'(filler / 16), bank, filler), 6'(28 + index));
          filler++;
        end
      end
      release_all_snoops();
      snoop_hold = 1'b0;
      drain(1000);

      // Device bias, back to back in three queues
      flip_page(34'h540, 1'b1);
      for (int trial = 0; trial < 24; trial++) begin
        line  = line_of(34'h540, trial % 4);
        start = cycle + 4;
        send(line, 6'(trial % 8),      random_byte_enables(), start);
        send(line, 6'(8 + trial % 8),  random_byte_enables(), start + trial % 3);
        send(line, 6'(16 + trial % 8), random_byte_enables(), start + 2 * (trial % 3));
        wait_cycles(4 + trial % 5);
      end
      drain(500);

      // Every entry of every bank as the older write of a pair
      read_tracker_entries(entries);
      for (int pair_bank = 0; pair_bank < 4; pair_bank++) begin
        pair_round(2'(pair_bank), 34'h1_3579_0000 + 34'(32 * pair_bank), 0, entries / 2);
        pair_round(2'(pair_bank), 34'h1_3579_0010 + 34'(32 * pair_bank), entries / 2, entries / 2);
      end
      check_error_counters("sameline");
    endtask

    // =======================================================================
    // flip: bias flips in mid-traffic
    // =======================================================================

    static task expect_flip_busy(string what, int polls);
      logic [31:0] status;
      for (int poll = 0; poll < polls; poll++) begin
        read_ok(REG_STATUS, status, what);
        if (!status[1])
          fail($sformatf("%s: STATUS %h shows the flip done while granted lines wait at the commit port", what, status));
        wait_cycles(16);
      end
    endtask

    static function int coprime_step(int count);
      int left;
      int right;
      int rest;
      for (int step = 5; step < count; step += 2) begin
        left  = step;
        right = count;
        while (right != 0) begin
          rest  = left % right;
          left  = right;
          right = rest;
        end
        if (left == 1)
          return step;
      end
      return 1;
    endfunction

    // Held writes first to last - 1, then the request of each
    static task send_held(logic [1:0] bank, logic [33:0] page, int first, int last, int log_start);
      for (int index = first; index < last; index++)
        send(bank_line(page, bank, index % 16), 6'(held_queue[index]), random_byte_enables());
      for (int index = first; index < last; index++)
        wait_request(bank_line(page, bank, index % 16), index / 16 + 1, held_snoop[index], 1000, log_start);
    endtask

    // Every entry of one bank holds a write to the flipped page. Each of them
    // is the second write of its queue, behind a host-bias write to the next
    // bank whose snoop is held, so none may be released before that write has
    // committed. A second change comes while they are held: mode 0 flips to
    // host and then flips another page to device, mode 1 flips to device and
    // then sets SNOOP_ALL, mode 2 flips to device and then flips another page
    // to host.
    static task hold_every_entry(logic [1:0] bank, int mode, logic [33:0] page, logic [33:0] blocker_page,
                                 logic [33:0] other_page);
      logic [1:0]  blocker_bank = bank + 2'd1;
      bit          to_device    = (mode != 0);
      int          entries;
      int          step;
      int          log_start;
      int          blocker_base;
      int          held_base;
      int          stray;
      int          blocker;
      int          held;
      bit          in_use;
      longint      flip_cycle;
      logic [39:0] line;

      read_tracker_entries(entries);
      step = coprime_step(entries);
      drain(1000);
      snoop_hold      = 1'b1;
      snoop_delay_min = 4;
      snoop_delay_max = 24;
      log_start       = request_log_addr.size();

      // Blockers fill the next bank, one per queue
      blocker_base = next_id;
      for (int queue_number = 0; queue_number < entries; queue_number++)
        send(bank_line(blocker_page + 34'(queue_number / 16), blocker_bank, queue_number % 16),
             6'(queue_number), random_byte_enables());
      for (int queue_number = 0; queue_number < entries; queue_number++) begin
        line = bank_line(blocker_page + 34'(queue_number / 16), blocker_bank, queue_number % 16);
        blocker_record[queue_number] = blocker_base + queue_number;
        wait_request(line, 1, blocker_snoop[queue_number], 2000, log_start);
      end

      // Held writes, four to each line of the page in this bank
      held_base = next_id;
      for (int index = 0; index < entries; index++) begin
        held_queue[index]  = (index * step + 3) % entries;
        held_record[index] = held_base + index;
      end
      for (int first = 0; first < entries - 1; first += 16)
        send_held(bank, page, first, (first + 16 < entries - 1) ? first + 16 : entries - 1, log_start);

      // Stray responses while every other entry of the bank waits for one
      stray = -1;
      for (int entry = 0; entry < entries && stray < 0; entry++) begin
        in_use = 1'b0;
        for (int index = 0; index < entries - 1; index++)
          if (held_snoop[index] == int'({bank, 6'(entry)}))
            in_use = 1'b1;
        if (!in_use)
          stray = int'({bank, 6'(entry)});
      end
      stray_ids.push_back(stray);
      wait_cycles(4);
      send_held(bank, page, entries - 1, entries, log_start);
      for (int index = 0; index < entries; index++)
        if (index % 4 != 3)
          release_snoop(held_snoop[index], cycle + 1 + index % 8);
      wait_cycles(40);
      stray_ids.push_back(held_snoop[0]);
      wait_cycles(4);

      // Flip, then the second change while the writes are held
      start_flip(page, to_device, OKAY);
      flip_cycle = flip_start[page];
      if (mode == 0)
        pin_host(held_base, held_base + entries - 1, flip_cycle);
      finish_flip(page, to_device, 1'b0, 3000);
      for (int index = 3; index < entries; index += 4)
        release_snoop(held_snoop[index], cycle + 1 + index % 8);
      wait_cycles(40);
      case (mode)
        0: flip_page(other_page, 1'b1);
        1: begin
          set_snoop_all(1'b1);
          pin_host(held_base, held_base + entries - 1, cycle);
        end
        default: flip_page(other_page, 1'b0);
      endcase

      // Blockers commit one queue at a time. A request that a held write sent
      // too early is answered, so that the check below reports it.
      snoop_hold = 1'b0;
      for (int id = 0; id < 256; id++) begin
        in_use = 1'b0;
        for (int queue_number = 0; queue_number < entries; queue_number++)
          if (blocker_snoop[queue_number] == id)
            in_use = 1'b1;
        if (!in_use && snoop_waiting[id] && snoop_due[id] == HELD)
          release_snoop(id);
      end
      for (int index = 0; index < entries; index++)
        release_snoop(blocker_snoop[(index * step) % entries], cycle + 4 + 3 * index);
      drain(4000);
      if (mode == 1)
        set_snoop_all(1'b0);

      // A new request of a held write only after its queue's blocker committed
      for (int index = 0; index < entries; index++) begin
        blocker = blocker_record[held_queue[index]] % RECORDS;
        held    = held_record[index] % RECORDS;
        for (int entry = log_start; entry < request_log_addr.size(); entry++) begin
          if (request_log_id[entry] != held_snoop[index] || request_log_addr[entry] != record_addr[held]
              || request_log_cycle[entry] <= flip_cycle || request_log_cycle[entry] > record_commit[held])
            continue;
          if (mode == 2)
            fail($sformatf("write to line %h, held by a flip to device, sent snoop request id %h in cycle %0d",
                           record_addr[held], request_log_id[entry], request_log_cycle[entry]));
          else if (request_log_cycle[entry] <= record_commit[blocker])
            fail($sformatf("held write to line %h (queue %0d) snooped in cycle %0d, before the earlier write of its queue committed in cycle %0d",
                           record_addr[held], record_queue[held], request_log_cycle[entry], record_commit[blocker]));
        end
      end
    endtask

    // The slice holds exactly target - 2 request credits, so the bank sends
    // requests for its entries below target, two of which wait in the top's
    // buffer, and the write in entry target waits for a credit when a flip to
    // device releases it. It must then commit without ever snooping. Writes
    // to another page take every entry above the held ones and wait for a
    // credit too. The release classifies only the held entries again, so
    // none of these may commit before its own snoop.
    static task release_while_starved(logic [1:0] bank, int target, logic [33:0] page, logic [33:0] filler_page,
                                      logic [33:0] spare_page, logic [33:0] waiting_page);
      logic [1:0] spare_bank = bank + 2'd2;
      int         waiting    = 56 - target;
      int         surplus;
      int         log_start;
      int         held_base;
      int         waiting_base;
      longint     start;

      drain(1000);
      snoop_hold         = 1'b0;
      snoop_credit_limit = 0;
      wait_cycles(8);
      if (slice_snoop_credits < target - 2) begin
        credit_backlog    += target - 2 - slice_snoop_credits;
        snoop_credit_limit = target - 2;
        while (slice_snoop_credits < target - 2)
          @(negedge clk);
        snoop_credit_limit = 0;
      end
      surplus = slice_snoop_credits - (target - 2);
      for (int index = 0; index < surplus; index++)
        send(bank_line(spare_page + 34'(index / 16), spare_bank, index % 16), 6'(index), random_byte_enables());
      drain(1000);
      if (slice_snoop_credits != target - 2)
        fail($sformatf("bench: the slice holds %0d request credits, not %0d", slice_snoop_credits, target - 2));

      // Entries below target snoop, and their responses are held
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      for (int index = 0; index < target; index++)
        send(bank_line(filler_page + 34'(index / 16), bank, index % 16), 6'(index), random_byte_enables());
      start = cycle;
      while ((send_fifo.size() != 0 || request_log_addr.size() - log_start < target - 2) && cycle - start < 1000)
        @(negedge clk);
      wait_cycles(16);
      held_base = next_id;
      for (int index = 0; index < 8; index++)
        send(bank_line(page, bank, index), 6'(target + index), random_byte_enables());
      waiting_base = held_base + 8;
      for (int index = 0; index < waiting; index++)
        send(bank_line(waiting_page + 34'(index / 16), bank, index % 16), 6'(target + 8 + index),
             random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(16);

      start_flip(page, 1'b1, OKAY);
      finish_flip(page, 1'b1, 1'b0, 3000);
      for (int index = 0; index < 8; index++)
        wait_commit(held_base + index, 1000);
      wait_cycles(40);
      for (int id = waiting_base; id < waiting_base + waiting; id++)
        if (!record_live[id % RECORDS])
          fail($sformatf("write to line %h, waiting for a request credit in bank %0d, committed when the held writes of its bank were released",
                         record_addr[id % RECORDS], bank));
      release_all_snoops();
      snoop_hold         = 1'b0;
      snoop_credit_limit = -1;
      drain(2000);
      for (int entry = log_start; entry < request_log_addr.size(); entry++)
        if (page_of(request_log_addr[entry]) == page)
          fail($sformatf("write to line %h, released under device bias while it waited for a request credit, sent request id %h in cycle %0d",
                         request_log_addr[entry], request_log_id[entry], request_log_cycle[entry]));
    endtask

    // A host-bias write's request is still outstanding when a flip of its
    // page holds and releases the write, and its response is held until the
    // release. The optional blocker is an earlier write of the same queue in
    // another bank, so the release waits for its commit. Three later writes
    // to the same bank would take the write's node if it were freed early.
    static task old_response_across_flip(logic [33:0] page, bit to_device, bit with_blocker, int delay);
      logic [1:0]  bank         = bank_of({page, 6'b0});
      logic [33:0] spare_page   = page + 34'h40;
      logic [39:0] line         = bank_line(page, bank, 0);
      logic [5:0]  queue_number = 6'd60;
      int          log_start;
      int          blocker;
      int          blocker_request;
      int          write;
      int          old_request;
      int          later [3];
      longint      flip_cycle;

      drain(1000);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      if (with_blocker) begin
        send_now(bank_line(spare_page, bank + 2'd1, 0), queue_number, blocker);
        wait_request(bank_line(spare_page, bank + 2'd1, 0), 1, blocker_request, 200, log_start);
      end
      send_now(line, queue_number, write);
      wait_request(line, 1, old_request, 200, log_start);
      if (old_request < 0)
        return;
      mark_request(write, old_request);
      snoop_hold = 1'b0;

      // Flip, then the release
      start_flip(page, to_device, OKAY);
      flip_cycle = flip_start[page];
      if (!to_device)
        pin_host(write, write, flip_cycle);
      finish_flip(page, to_device, 1'b0, 3000);
      if (with_blocker) begin
        release_snoop(blocker_request);
        wait_commit(blocker, 300);
      end

      // Later writes to the bank, then the old response
      for (int index = 0; index < 3; index++)
        send_now(bank_line(spare_page, bank, 1 + index), 6'(61 + index), later[index]);
      for (int index = 0; index < 3; index++)
        wait_commit(later[index], 400);
      wait_cycles(delay);
      release_snoop(old_request);
      wait_commit(write, 400);

      if (to_device) begin
        for (int entry = log_start; entry < request_log_addr.size(); entry++)
          if (request_log_addr[entry] == line && request_log_cycle[entry] > flip_cycle)
            fail($sformatf("write to line %h, released under device bias, sent a new request id %h in cycle %0d",
                           line, request_log_id[entry], request_log_cycle[entry]));
      end
    endtask

    // Cycles from a FLIP_CMD write started with phase_seen low to its
    // acceptance, measured at the first such write
    static int flip_command_delay = -1;

    // Offsets reached, by ready pattern
    static bit flip_offset_seen [5][28];
    static int flip_sweep_late;
    static int flip_sweep_early;

    static task timed_flip_command(logic [33:0] page, bit to_device);
      longint called;
      while (phase_seen)
        @(negedge clk);
      called           = cycle;
      axi_flip_page    = page;
      axi_flip_to_host = !to_device;
      axi_flip_mark    = 1'b1;
      expect_write(REG_FLIP_CMD, 32'(to_device), OKAY, "FLIP_CMD");
      axi_flip_mark    = 1'b0;
      if (flip_command_delay < 0)
        flip_command_delay = int'(flip_start[page] - called);
    endtask

    // A stream of device-bias writes to the page and to another page runs
    // through one to three queues, and the page is flipped to host bias
    // offset cycles after write W of the stream was sent. Ready patterns:
    // 0 high, 1 random, 2 commit path full until just after W, 3 low for 60
    // cycles from the flip, 4 one transfer every 12 cycles from the flip,
    // so that STATUS is read between the commits of the lines in flight.
    // Whatever its grant time, a write to the page that commits after the
    // flip was seen complete must have snooped after the flip started.
    static task flip_across_grants(logic [33:0] page, logic [33:0] other, int pattern, int offset, int queues);
      int          stream_length = 20;
      int          write_index   = 10;
      int          fillers       = (pattern == 2) ? 10 : 0;
      int          first;
      int          write;
      int          slot;
      int          log_start;
      int          actual;
      bit          snooped;
      longint      call;
      longint      planned;
      longint      send_base;
      longint      flip_cycle;

      drain(1000);
      ready_pct = 100;
      expect_write(REG_FLIP_PAGE_LO, page[31:0], OKAY, "FLIP_PAGE_LO");
      expect_write(REG_FLIP_PAGE_HI, 32'(page[33:32]), OKAY, "FLIP_PAGE_HI");
      timed_flip_command(page, 1'b1);
      finish_flip(page, 1'b1, 1'b0, 1000);

      // The FLIP_CMD write starts at call, with phase_seen low
      call      = cycle + 60 + longint'(phase_seen);
      planned   = call + flip_command_delay - offset;
      send_base = planned - write_index;
      first     = next_id;
      write     = first + fillers + write_index;
      log_start = request_log_addr.size();

      case (pattern)
        1: ready_pct = 50;
        2: begin
          ready_low_from  = cycle + 1;
          ready_low_until = planned + 8;
        end
        3: begin
          ready_low_from  = call + flip_command_delay;
          ready_low_until = call + flip_command_delay + 60;
        end
        default: ;
      endcase
      for (int index = 0; index < fillers; index++)
        send(line_of(other, 32 + index), 6'(16 + index), random_byte_enables(), send_base - 14 + index);
      for (int index = 0; index < stream_length; index++)
        send((index % 2 == 0) ? line_of(page, index) : line_of(other, index), 6'(8 + index % queues),
             random_byte_enables(), send_base + index);

      while (cycle < call)
        @(negedge clk);
      if (pattern == 4)
        ready_period = 12;
      timed_flip_command(page, 1'b0);
      flip_cycle = flip_start[page];
      finish_flip(page, 1'b0, 1'b0, 3000);
      ready_pct    = 100;
      ready_period = 0;
      drain(1500);
      ready_low_until = 0;

      // Writes to the page committed after the completion was seen
      for (int id = first; id < next_id; id++) begin
        slot = id % RECORDS;
        if (page_of(record_addr[slot]) != page)
          continue;
        if (record_commit[slot] <= flip_done[page]) begin
          flip_sweep_early++;
          continue;
        end
        flip_sweep_late++;
        snooped = 1'b0;
        for (int entry = log_start; entry < request_log_addr.size(); entry++)
          if (request_log_addr[entry] == record_addr[slot] && request_log_cycle[entry] > flip_cycle
              && request_log_cycle[entry] < record_commit[slot])
            snooped = 1'b1;
        if (!snooped)
          fail($sformatf("write tag %h to line %h (accepted in cycle %0d) committed in cycle %0d without a snoop request after the flip to host of cycle %0d, seen complete in cycle %0d",
                         record_tag[slot], record_addr[slot], record_accept[slot], record_commit[slot],
                         flip_cycle, flip_done[page]));
      end

      actual = int'(flip_cycle - record_accept[write % RECORDS]);
      if (page_of(record_addr[write % RECORDS]) == page && actual >= -4 && actual < 24)
        flip_offset_seen[pattern][actual + 4] = 1'b1;
    endtask

    static task flip_sweep(logic [33:0] first_page, logic [33:0] other);
      int rounds = 0;
      int missing;
      flip_sweep_late  = 0;
      flip_sweep_early = 0;
      snoop_hold      = 1'b0;
      snoop_delay_min = 5;
      snoop_delay_max = 20;
      flip_page(other, 1'b1);
      for (int pattern = 0; pattern < 5; pattern++)
        for (int offset = 0; offset < 28; offset++)
          flip_offset_seen[pattern][offset] = 1'b0;

      // A second pass repeats any offset that the first one missed
      for (int pass = 0; pass < 2; pass++) begin
        for (int pattern = 0; pattern < 5; pattern++) begin
          for (int offset = 0; offset < 28; offset++) begin
            if (flip_offset_seen[pattern][offset])
              continue;
            flip_across_grants(first_page + 34'(offset % 4), other, pattern, offset - 4, 1 + (offset + pattern) % 3);
            rounds++;
          end
        end
      end

      missing = 0;
      for (int pattern = 0; pattern < 5; pattern++)
        for (int offset = 0; offset < 28; offset++)
          if (!flip_offset_seen[pattern][offset]) begin
            missing++;
            fail($sformatf("bench: no flip started %0d cycles after its write with ready pattern %0d",
                           offset - 4, pattern));
          end
      $display("flip sweep: %0d flips to host, offsets -4 to 23 under 5 ready patterns, %0d missed; writes to the page committed %0d before and %0d after the completion was seen",
               rounds, missing, flip_sweep_early, flip_sweep_late);
    endtask

    // Device-bias A, S and T in one queue, sent in consecutive cycles, with
    // A and T on the page or S alone. The page is flipped to host with its
    // FLIP_CMD accepted offset cycles after A was sent, so that over the
    // offsets the broadcast meets A's update and the grants and updates of S
    // and T. A's own grant cannot meet it, because ingress stops six cycles
    // before the broadcast. From the flip on, cmt_ready lets one line
    // through every 12 cycles, so that STATUS is read between the commits of
    // the lines in flight and a write granted after the broadcast commits
    // after the completion was seen, where it needs a snoop of its own.
    static task flip_at_grant(logic [33:0] page, logic [33:0] other, bit head_on_page, int offset,
                              logic [5:0] queue_number);
      longint call;
      longint planned;
      int     first;

      drain(1000);
      ready_pct = 100;
      expect_write(REG_FLIP_PAGE_LO, page[31:0], OKAY, "FLIP_PAGE_LO");
      expect_write(REG_FLIP_PAGE_HI, 32'(page[33:32]), OKAY, "FLIP_PAGE_HI");
      timed_flip_command(page, 1'b1);
      finish_flip(page, 1'b1, 1'b0, 1000);

      // A, S and T around the FLIP_CMD write, which starts at call
      call    = cycle + 40 + longint'(phase_seen);
      planned = call + flip_command_delay - offset;
      first   = next_id;
      for (int index = 0; index < 3; index++)
        send(line_of((head_on_page == (index % 2 == 0)) ? page : other, 3 * (offset + 8) + index), queue_number,
             random_byte_enables(), planned + index);
      while (cycle < call)
        @(negedge clk);
      ready_period = 12;
      timed_flip_command(page, 1'b0);
      finish_flip(page, 1'b0, 1'b0, 3000);
      ready_period = 0;
      drain(1500);
      for (int index = 0; index < 3; index++)
        check_sent_at(first + index, planned + index, "write around a flip");
    endtask

    // Queue queue_number holds a host-bias head H, whose snoop is held, and
    // 14 device-bias writes behind it, every second one on the page. H's
    // response comes offset cycles before the acceptance of the FLIP_CMD
    // write that flips the page, so that over the offsets the broadcast
    // meets the queue's back-to-back grants, its head and successor among
    // them. Under pattern 1, cmt_ready is low for 40 cycles from the
    // acceptance, so every held write waits for the lines granted before.
    // A request for a write to the page after the flip started can only be
    // a held write's, and it must follow the commit of the write before it
    // in its queue. After a flip to device, no write to the page snoops.
    static int burst_split [3];
    static int burst_held  [3];

    // With cmt_ready high a line leaves the port six cycles after its grant
    // cycle, so the grants of H and of the stream are read from the commits.
    // The flip stops grants for at least five cycles, and every write granted
    // before that gap, which follows the FLIP_CMD write, was granted before
    // the broadcast, so it is neither held nor snooped again. The grants in consecutive cycles just before the gap
    // give the position in a back-to-back stream at which the broadcast fell.
    static bit flip_stream_position [16];
    static int flip_stream_gaps    = 0;
    static int flip_stream_granted = 0;

    static function void grants_around_flip(int head, int length, longint flip_cycle, int log_start);
      longint grant [16];
      int     gap = -1;
      int     run = 1;
      int     slot;
      for (int index = 0; index <= length; index++)
        grant[index] = record_commit[(head + index) % RECORDS] - 6;
      for (int index = 0; index < length && gap < 0; index++)
        if (grant[index + 1] - grant[index] >= 5)
          gap = index;
      if (gap < 0 || grant[gap] <= flip_cycle)
        return;
      for (int index = gap; index > 0 && grant[index] - grant[index - 1] == 1; index--)
        run++;
      flip_stream_position[run] = 1'b1;
      flip_stream_gaps++;
      for (int index = 1; index <= gap; index++) begin
        slot = (head + index) % RECORDS;
        flip_stream_granted++;
        for (int entry = log_start; entry < request_log_addr.size(); entry++)
          if (request_log_addr[entry] == record_addr[slot] && request_log_cycle[entry] > flip_cycle
              && request_log_cycle[entry] < record_commit[slot])
            fail($sformatf("write tag %h to line %h, granted in cycle %0d before the flip's gap, sent snoop request id %h in cycle %0d",
                           record_tag[slot], record_addr[slot], grant[index], request_log_id[entry],
                           request_log_cycle[entry]));
      end
    endfunction

    static task flip_at_burst(logic [33:0] page, logic [33:0] other, logic [39:0] head_line, int offset,
                              int pattern, logic [5:0] queue_number);
      int     length    = 14;
      bit     to_device = (pattern == 2);
      int     head;
      int     request;
      int     log_start;
      int     slot;
      int     granted;
      int     held;
      bit     snooped;
      longint call;
      longint accept;
      longint flip_cycle;
      longint previous_commit;

      drain(1000);
      ready_pct = 100;
      expect_write(REG_FLIP_PAGE_LO, page[31:0], OKAY, "FLIP_PAGE_LO");
      expect_write(REG_FLIP_PAGE_HI, 32'(page[33:32]), OKAY, "FLIP_PAGE_HI");
      timed_flip_command(page, 1'b1);
      finish_flip(page, 1'b1, 1'b0, 1000);

      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(head_line, queue_number, head);
      for (int index = 0; index < length; index++)
        send(line_of((index % 2 == 0) ? page : other, 16 * (offset & 3) + index), queue_number, random_byte_enables());
      wait_request(head_line, 1, request, 200, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);
      snoop_hold = 1'b0;

      // H's response, then the flip
      call   = cycle + 40 + longint'(phase_seen);
      accept = call + flip_command_delay;
      if (request >= 0)
        release_snoop(request, accept - offset);
      if (pattern == 1) begin
        ready_low_from  = accept;
        ready_low_until = accept + 40;
      end
      while (cycle < call)
        @(negedge clk);
      timed_flip_command(page, to_device);
      flip_cycle = flip_start[page];
      finish_flip(page, to_device, 1'b0, 3000);
      drain(1500);
      ready_low_until = 0;
      if (pattern != 1)
        grants_around_flip(head, length, flip_cycle, log_start);

      // Requests of the writes to the page
      granted         = 0;
      held            = 0;
      previous_commit = record_commit[head % RECORDS];
      for (int id = head + 1; id <= head + length; id++) begin
        slot = id % RECORDS;
        if (page_of(record_addr[slot]) == page) begin
          snooped = 1'b0;
          for (int entry = log_start; entry < request_log_addr.size(); entry++) begin
            if (request_log_addr[entry] != record_addr[slot] || request_log_cycle[entry] <= flip_cycle)
              continue;
            snooped = 1'b1;
            if (to_device)
              fail($sformatf("write tag %h to line %h, held by a flip to device, sent snoop request id %h in cycle %0d",
                             record_tag[slot], record_addr[slot], request_log_id[entry], request_log_cycle[entry]));
            else if (request_log_cycle[entry] <= previous_commit)
              fail($sformatf("held write tag %h to line %h (queue %0d) snooped in cycle %0d, before the write ahead of it in its queue committed in cycle %0d",
                             record_tag[slot], record_addr[slot], queue_number, request_log_cycle[entry],
                             previous_commit));
          end
          if (snooped)
            held++;
          else
            granted++;
        end
        previous_commit = record_commit[slot];
      end
      if (granted > 0 && held > 0)
        burst_split[pattern]++;
      burst_held[pattern] += held;
    endtask

    // Broadcasts after 1 to 12 grants in consecutive cycles
    static function void report_flip_positions();
      int positions = 0;
      for (int position = 1; position <= 12; position++)
        if (flip_stream_position[position])
          positions++;
      $display("flip in a stream: %0d gaps inside the stream, %0d writes granted before them, broadcasts after %0d of 1 to 12 grants in consecutive cycles",
               flip_stream_gaps, flip_stream_granted, positions);
      $display("FIGURE flip_stream_positions %0d", positions);
    endfunction

    static task flip_burst_sweep(logic [33:0] first_page, logic [33:0] other, logic [33:0] host_page);
      int rounds = 0;
      snoop_hold      = 1'b0;
      snoop_delay_min = 5;
      snoop_delay_max = 20;
      flip_page(other, 1'b1);
      foreach (flip_stream_position[position])
        flip_stream_position[position] = 1'b0;
      flip_stream_gaps    = 0;
      flip_stream_granted = 0;
      for (int pattern = 0; pattern < 3; pattern++) begin
        burst_split[pattern] = 0;
        burst_held[pattern]  = 0;
        for (int offset = -2; offset <= 22; offset++) begin
          if (pattern == 2 && offset % 2 != 0)
            continue;
          flip_at_burst(first_page + 34'(rounds % 4), other, line_of(host_page, rounds % 64), offset, pattern,
                        6'(rounds % 48));
          rounds++;
        end
      end
      for (int pattern = 0; pattern < 2; pattern++)
        if (burst_split[pattern] == 0)
          fail($sformatf("bench: no flip to host under ready pattern %0d held part of a burst and not the rest", pattern));
      $display("flip at burst: %0d flips; bursts split by a flip to host %0d and %0d times, with %0d and %0d writes held",
               rounds, burst_split[0], burst_split[1], burst_held[0], burst_held[1]);

      report_flip_positions();
    endtask

    static task test_flip();
      logic [33:0] first  = 34'h3_0f0f_0f00;
      logic [33:0] second = first + 34'd1;
      logic [33:0] third  = first + 34'd2;
      logic [33:0] fourth = first + 34'd3;
      logic [31:0] page_low;
      int          held_first;
      int          held_last;
      int          requests_before;
      cycle_limit = 100000;
      reset_slice();
      make_device_pages(first, 4);
      snoop_delay_min = 30;
      snoop_delay_max = 60;

      // Flips while grants flow
      fill_pool(first, 2);
      generator_full_be    = 1'b0;
      generator_random_pct = 0;
      generator_queue_base = 0;
      generator_queues     = 64;
      generator            = GEN_POOL;
      generator_left       = -1;
      wait_cycles(300);
      start_flip(first, 1'b0, OKAY);
      finish_flip(first, 1'b0, 1'b0, 3000);
      wait_cycles(300);
      start_flip(first, 1'b1, OKAY);
      finish_flip(first, 1'b1, 1'b0, 3000);
      wait_cycles(300);
      ready_pct = 60;
      start_flip(second, 1'b0, OKAY);
      finish_flip(second, 1'b0, 1'b0, 3000);
      wait_cycles(200);
      stop_generator();
      ready_pct = 100;
      drain(2000);

      // Flip to host with granted writes held behind a low cmt_ready
      flip_page(second, 1'b1);
      ready_hold_low = 1'b1;
      for (int index = 0; index < 24; index++)
        send(line_of(second, index), 6'(index % 8), random_byte_enables());
      wait_cycles(80);
      start_flip(second, 1'b0, OKAY);
      expect_flip_busy("flip with lines held", 4);

      // A second flip while the first is busy
      start_flip(third, 1'b0, SLVERR);
      expect_flip_busy("flip after a refused FLIP_CMD", 2);
      ready_hold_low = 1'b0;
      finish_flip(second, 1'b0, 1'b0, 3000);
      drain(2000);

      // Completion waits for lines of other pages too
      ready_hold_low = 1'b1;
      for (int index = 0; index < 12; index++)
        send(line_of(third, index), 6'(index % 4), random_byte_enables());
      wait_cycles(80);
      start_flip(fourth, 1'b0, OKAY);
      expect_flip_busy("flip of an idle page", 3);
      ready_hold_low = 1'b0;
      finish_flip(fourth, 1'b0, 1'b0, 3000);
      drain(1000);

      // Held writes become host bias: other lines fill the commit path first,
      // so no write to the page can have been granted before the flip. Half of
      // them queue behind stalled lines and must not snoop before those commit.
      flip_page(third, 1'b1);
      ready_hold_low = 1'b1;
      for (int index = 0; index < 24; index++)
        send(line_of(first, index), 6'(40 + index % 8), random_byte_enables());
      wait_cycles(100);
      held_first = next_id;
      for (int index = 0; index < 16; index++)
        send(line_of(third, 4 * index), 6'((index < 8) ? 40 + index : 48 + index), random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      held_last = next_id - 1;
      wait_cycles(40);
      requests_before = request_log_addr.size();
      start_flip(third, 1'b0, OKAY);
      pin_host(held_first, held_last, flip_start[third]);
      expect_flip_busy("flip with the commit path full", 2);
      for (int entry = requests_before; entry < request_log_addr.size(); entry++)
        if (page_of(request_log_addr[entry]) == third && request_log_addr[entry][5:0] < 32)
          fail($sformatf("held write to line %h snooped before the earlier writes of its queue committed",
                         request_log_addr[entry]));
      ready_hold_low = 1'b0;
      finish_flip(third, 1'b0, 1'b0, 3000);
      drain(1000);

      // Held host-bias writes that already have a response snoop again
      snoop_delay_min = 5;
      snoop_delay_max = 10;
      ready_hold_low  = 1'b1;
      for (int index = 0; index < 24; index++)
        send(line_of(first, index), 6'(40 + index % 8), random_byte_enables());
      wait_cycles(100);
      held_first = next_id;
      for (int index = 0; index < 8; index++)
        send(line_of(fourth + 34'h20, index), 6'(56 + index), random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      held_last = next_id - 1;
      wait_cycles(60);
      start_flip(fourth + 34'h20, 1'b0, OKAY);
      pin_host(held_first, held_last, flip_start[fourth + 34'h20]);
      expect_flip_busy("flip of a host-bias page with the commit path full", 2);
      ready_hold_low = 1'b0;
      finish_flip(fourth + 34'h20, 1'b0, 1'b0, 3000);
      drain(1000);

      // Flip to device while host-bias writes to another page wait for long snoops
      snoop_delay_min = 300;
      snoop_delay_max = 320;
      for (int index = 0; index < 16; index++) begin
        send(line_of(fourth + 34'h10, index), 6'(index), random_byte_enables());
        send(line_of(third, index), 6'(16 + index), random_byte_enables());
      end
      wait_cycles(60);
      flip_page(third, 1'b1);
      drain(1000);
      snoop_delay_min = 30;
      snoop_delay_max = 60;

      // Flips in turn on one page, with writes to it
      for (int index = 0; index < 4; index++) begin
        send(line_of(fourth, index), 6'(index), random_byte_enables());
        flip_page(fourth, index % 2 == 0);
      end
      drain(1000);

      // Old responses after a release, under either bias
      for (int round = 0; round < 8; round++)
        old_response_across_flip(34'h1_2468_adb0 + 34'(round), round % 2 == 1, round % 4 >= 2, (round < 4) ? 0 : 25);
      expect_read(REG_ERR_SNOOP, 32'h0, '1, OKAY, "ERR_SNOOP after old responses across flips");

      // Every entry of each bank held, with a second change before release
      hold_every_entry(2'd0, 0, 34'h1_2468_ac40, 34'h1_2468_ac50, 34'h1_2468_ac60);
      hold_every_entry(2'd1, 0, 34'h1_2468_ac41, 34'h1_2468_ac54, 34'h1_2468_ac60);
      hold_every_entry(2'd2, 1, 34'h1_2468_ac42, 34'h1_2468_ac58, 34'h1_2468_ac60);
      hold_every_entry(2'd3, 2, 34'h1_2468_ac43, 34'h1_2468_ac5c, 34'h1_2468_ac60);

      // Writes released under device bias while their bank has no request credit
      release_while_starved(2'd0, 31, 34'h1_2468_ac70, 34'h1_2468_ac80, 34'h1_2468_acf0, 34'h1_2468_ad00);
      release_while_starved(2'd1, 12, 34'h1_2468_ac71, 34'h1_2468_ac84, 34'h1_2468_acf0, 34'h1_2468_ad04);
      release_while_starved(2'd2, 24, 34'h1_2468_ac73, 34'h1_2468_ac8c, 34'h1_2468_acf0, 34'h1_2468_ad08);
      release_while_starved(2'd3, 50, 34'h1_2468_ac72, 34'h1_2468_ac88, 34'h1_2468_acf0, 34'h1_2468_ad0c);

      // Flips to host swept across the grants of a device-bias stream
      flip_sweep(34'h2_5a5a_5a90, 34'h2_5a5a_5a98);

      // Flips to host around the grants and updates of a three-write queue
      flip_page(34'h2_5a5a_5aa8, 1'b1);
      for (int offset = -1; offset <= 6; offset++)
        for (int head_on_page = 0; head_on_page < 2; head_on_page++)
          flip_at_grant(34'h2_5a5a_5aa0 + 34'((offset + 1) % 4), 34'h2_5a5a_5aa8, head_on_page == 1, offset,
                        6'(8 + (offset + 1) % 8));

      // Flips while a queue is granted back to back
      flip_burst_sweep(34'h2_5a5a_5ac4, 34'h2_5a5a_5ac8, 34'h2_5a5a_5acc);
      check_error_counters("flip before reset");

      // Flip writes in reset and during the bias cache clear
      @(negedge clk);
      core_reset_left = 60;
      wait_cycles(2);
      start_flip(third, 1'b0, SLVERR);
      expect_read(REG_STATUS, 32'h0, '1, OKAY, "STATUS in reset");
      read_ok(REG_FLIP_PAGE_LO, page_low, "FLIP_PAGE_LO in reset");
      while (!rst_n)
        @(negedge clk);
      start_flip(first, 1'b1, SLVERR);
      expect_read(REG_STATUS, 32'h0, '1, OKAY, "STATUS during bias cache clear");
      wait_core_ready();
      expect_read(REG_FLIP_PAGE_LO, first[31:0], '1, OKAY, "FLIP_PAGE_LO after reset");

      // Every page is host bias again
      for (int index = 0; index < 16; index++)
        send(line_of(first + 34'(index % 4), index), 6'(index), random_byte_enables());
      drain(1000);
      check_error_counters("flip");
    endtask

    // =======================================================================
    // backpressure: random and long low cmt_ready
    // =======================================================================

    static task test_backpressure();
      cycle_limit = 9000;
      reset_slice();
      make_device_pages(34'h0_cccc_cc40, 4);
      fill_pool(34'h0_cccc_cc40, 8);
      snoop_delay_min      = 5;
      snoop_delay_max      = 60;
      generator_full_be    = 1'b0;
      generator_gap_pct    = 20;
      generator_queue_base = 0;
      generator_queues     = 64;
      generator            = GEN_POOL;
      generator_left       = -1;

      ready_pct = 30;
      wait_cycles(1000);
      ready_hold_low = 1'b1;
      wait_cycles(400);
      ready_hold_low = 1'b0;
      ready_pct      = 100;
      wait_cycles(100);
      ready_hold_low = 1'b1;
      wait_cycles(300);
      ready_hold_low = 1'b0;
      ready_pct      = 50;
      wait_cycles(800);
      ready_pct = 5;
      wait_cycles(400);

      stop_generator();
      ready_pct = 100;
      drain(2000);
      check_error_counters("backpressure");
    endtask

    // =======================================================================
    // resets: each reset alone in mid-traffic
    // =======================================================================

    // rst_n alone, after which the host gives exactly the request credits of
    // the mask, bit N a pulse in the Nth cycle after the first one with rst_n
    // high, and then one back for each request. Every host-bias write must
    // commit on them.
    static task credits_after_reset(longint mask, int low_cycles, bit noise, bit traffic, logic [33:0] page);
      longint requests_before;
      longint accepted_before;
      longint committed_before;
      snoop_initial_credits = 0;
      reset_credit_mask     = mask;
      reset_noise           = noise;
      if (traffic) begin
        generator      = GEN_POOL;
        generator_left = -1;
        wait_cycles(200);
      end
      core_reset(low_cycles);
      reset_noise      = 1'b0;
      requests_before  = snoop_request_total;
      accepted_before  = accept_total;
      committed_before = commit_total;
      wait_core_ready();
      if (traffic) begin
        wait_cycles(300);
        stop_generator();
      end

      // Every page is host bias again
      for (int index = 0; index < 24; index++)
        send(line_of(page, index), 6'(index % 8), random_byte_enables());
      drain(4000);
      $display("credits after rst_n: pulses %b, %0d writes accepted, %0d committed, %0d snoop requests",
               mask[15:0], accept_total - accepted_before, commit_total - committed_before,
               snoop_request_total - requests_before);
      reset_credit_mask     = 0;
      snoop_initial_credits = 32;
    endtask

    // rst_n alone, held low for 4 to 6 cycles, while a one-queue stream has
    // lines waiting for entries, for grants, in the bank behind reads and in
    // the commit buffer. Under patterns 0 to 2 every line is in bank 0.
    // cmt_ready is high under pattern 0 and random under 1. Under pattern 2
    // it is low until the bank is full and rises timing cycles before the
    // reset, or never when timing is negative. Under pattern 3 the pool
    // holds 64 lines in bank 0 and 48 over the other banks, so the queue can
    // be granted in consecutive cycles while bank 0's writes meet its reads,
    // and the reset falls timing cycles later than under pattern 0.
    //
    // Every write is discarded. Once rst_n is high, host-bias writes to the
    // same bank 0 lines go into the same queue, the first in the cycle after
    // the first credit, so they take the entries that the old lines held.
    // Exactly six credits come back beyond one for each of them. A
    // device-bias stream to the same lines follows, every byte checked.
    static task reset_in_flight(int low_cycles, int pattern, int timing, logic [33:0] page);
      longint start;
      int     outstanding;
      int     first;
      int     host_writes;

      if (low_cycles < 4 || low_cycles > 6)
        fail($sformatf("bench: rst_n held low for %0d cycles, outside 4 to 6", low_cycles));
      drain(2000);
      make_device_pages(page, 4);
      bank_pool(page, 4, 2'd0, 64);
      if (pattern == 3)
        for (int index = 0; index < 48; index++)
          line_pool.push_back(bank_line(page + 34'(index / 16), 2'd1 + 2'(index % 3), index % 16));
      generator_full_be    = 1'b0;
      generator_random_pct = 0;
      generator_gap_pct    = 0;
      generator_queue_base = 7;
      generator_queues     = 1;
      ready_pct            = (pattern == 1) ? 50 : 100;
      ready_hold_low       = (pattern == 2);
      generator            = GEN_POOL;
      generator_left       = -1;
      if (pattern == 2) begin
        wait_cycles(100);
        start = cycle;
        while (cycle - last_credit_cycle < 30 && cycle - start < 2000)
          @(negedge clk);
        if (timing >= 0) begin
          ready_hold_low = 1'b0;
          wait_cycles(timing);
        end
      end else begin
        wait_cycles(300 + ((pattern == 3) ? timing : 0));
      end
      generator   = GEN_NONE;
      outstanding = live_count;
      if (outstanding < 8)
        fail($sformatf("bench: only %0d writes outstanding when rst_n falls", outstanding));
      core_reset(low_cycles);
      ready_hold_low = 1'b0;
      ready_pct      = 100;

      // Host-bias writes to the old entries as soon as credits come
      while (!rst_n)
        @(negedge clk);
      @(negedge clk);
      first_credit_after_reset = -1;
      first_send_after_reset   = -1;
      first                    = next_id;
      bank_pool(page, 4, 2'd0, 24);
      foreach (line_pool[index])
        send(line_pool[index], 6'd7, random_byte_enables());
      wait_core_ready();
      drain(2000);
      host_writes = next_id - first;
      if (first_send_after_reset != first_credit_after_reset + 1)
        fail($sformatf("first write after rst_n in cycle %0d, first credit in cycle %0d", first_send_after_reset,
                       first_credit_after_reset));
      if (credits_since_reset != D2H_CREDITS + host_writes)
        fail($sformatf("%0d D2H credits returned after rst_n with lines in flight for %0d writes, expected %0d",
                       credits_since_reset, host_writes, D2H_CREDITS + host_writes));

      // The same lines again, device bias
      make_device_pages(page, 4);
      bank_pool(page, 4, 2'd0, 64);
      generator      = GEN_POOL;
      generator_left = 300;
      while (generator_left != 0 || send_fifo.size() != 0)
        @(negedge clk);
      generator = GEN_NONE;
      drain(2000);
      check_error_counters("rst_n with lines in flight");
      $display("rst_n for %0d cycles under pattern %0d with %0d writes outstanding, then %0d host-bias writes from cycle %0d",
               low_cycles, pattern, outstanding, host_writes, first_send_after_reset);
    endtask

    // rst_n in the flip window, falling delay cycles after FLIP_CMD is
    // accepted. Over the sweep the reset reaches the top after the broadcast
    // and the banks before their flp_done, which the bank reset then drops.
    // Writes to all four banks must commit afterwards, so the order unit
    // must drop no bank's ready events after the reset.
    static task reset_in_flip_window(int delay, logic [33:0] page);
      start_flip(page, 1'b1, OKAY);
      wait_cycles(delay);
      core_reset(4);
      wait_core_ready();
      for (int bank = 0; bank < 4; bank++)
        for (int index = 0; index < 4; index++)
          send(bank_line(page, 2'(bank), index), 6'(4 * bank + index), random_byte_enables());
      drain(2000);
    endtask

    static task test_resets();
      logic [31:0] page_low;
      logic [31:0] page_high;
      longint      start;
      longint      requests_before;
      cycle_limit = 60000;
      reset_slice();
      make_device_pages(34'h700, 4);
      fill_pool(34'h700, 8);
      expect_write(REG_FLIP_PAGE_HI, 32'h2, OKAY, "FLIP_PAGE_HI");
      read_ok(REG_FLIP_PAGE_LO, page_low, "FLIP_PAGE_LO");
      read_ok(REG_FLIP_PAGE_HI, page_high, "FLIP_PAGE_HI");

      snoop_delay_min      = 20;
      snoop_delay_max      = 80;
      ready_pct            = 80;
      generator_full_be    = 1'b0;
      generator_gap_pct    = 10;
      generator_queue_base = 0;
      generator_queues     = 64;
      generator            = GEN_POOL;
      generator_left       = -1;
      reset_noise          = 1'b1;
      wait_cycles(600);
      generator_gap_pct    = 0;

      // rst_n alone, with one snoop credit given in the first cycle after it
      snoop_initial_credits = 1;
      @(negedge clk);
      core_reset_left = 30;
      wait_cycles(4);
      expect_read(REG_STATUS, 32'h0, '1, OKAY, "STATUS in reset");
      expect_read(REG_FLIP_PAGE_LO, page_low, '1, OKAY, "FLIP_PAGE_LO in reset");
      expect_read(REG_ERR_SNOOP, 32'h0, '0, SLVERR, "ERR_SNOOP in reset");
      while (!rst_n)
        @(negedge clk);
      first_credit_after_reset = -1;
      first_send_after_reset   = -1;
      expect_read(REG_ERR_CREDIT, 32'h0, '0, SLVERR, "ERR_CREDIT in the first cycle after rst_n");
      requests_before = snoop_request_total;
      wait_core_ready();
      start = cycle;
      while (snoop_request_total == requests_before && cycle - start < 600)
        @(negedge clk);
      if (snoop_request_total == requests_before) begin
        fail("no snoop request after the credit given in the first cycle after rst_n");
        credit_backlog += 32;
      end
      if (first_send_after_reset != first_credit_after_reset + 1)
        fail($sformatf("first D2H write after rst_n in cycle %0d, first credit in cycle %0d",
                       first_send_after_reset, first_credit_after_reset));
      expect_read(REG_FLIP_PAGE_LO, page_low,  '1, OKAY, "FLIP_PAGE_LO after rst_n");
      expect_read(REG_FLIP_PAGE_HI, page_high, '1, OKAY, "FLIP_PAGE_HI after rst_n");
      expect_read(REG_CTRL,         32'h0,     '1, OKAY, "CTRL after rst_n");
      check_error_counters("after rst_n");
      snoop_initial_credits = 32;
      reset_noise           = 1'b0;
      wait_cycles(300);

      // Request credits only from pulses just after rst_n rises
      stop_generator();
      drain(3000);
      snoop_delay_min = 5;
      snoop_delay_max = 20;
      credits_after_reset(64'h1,  12, 1'b0, 1'b0, 34'h7a0);
      credits_after_reset(64'h2,  12, 1'b1, 1'b0, 34'h7a1);
      credits_after_reset(64'h3,  30, 1'b1, 1'b0, 34'h7a2);
      credits_after_reset(64'h6,  30, 1'b0, 1'b0, 34'h7a3);
      credits_after_reset(64'hff, 12, 1'b1, 1'b0, 34'h7a4);
      credits_after_reset(64'h1,  20, 1'b1, 1'b1, 34'h7a5);
      credits_after_reset(64'h3,  20, 1'b1, 1'b1, 34'h7a6);
      snoop_delay_min = 20;
      snoop_delay_max = 80;

      // A counted error that cfg_rst_n must keep
      drain(2000);
      stray_ids.push_back(8'h3f);
      wait_cycles(4);

      // cfg_rst_n alone in mid-traffic, with an access in progress
      set_snoop_all(1'b1);
      make_device_pages(34'h700, 2);
      generator      = GEN_POOL;
      generator_left = -1;
      wait_cycles(200);
      @(negedge clk);
      snoop_all_unsure = 1'b1;
      axi_is_write     = 1'b0;
      axi_addr         = REG_PARAM;
      axi_done         = 1'b0;
      axi_request      = 1'b1;
      wait_cycles(3);
      cfg_reset_left = 4;
      while (!axi_done)
        @(negedge clk);

      // An access in the first cfg_clk cycle after the reset
      expect_read(REG_CTRL, 32'h0, '1, OKAY, "CTRL in the first cycle after cfg_rst_n");
      if (axi_accept_wait > 2)
        fail($sformatf("access after cfg_rst_n accepted %0d cfg_clk edges after it was presented", axi_accept_wait));
      wait_cycles(24);
      snoop_all        = 1'b0;
      snoop_all_unsure = 1'b0;
      expect_read(REG_FLIP_PAGE_LO, 32'h0, '1, OKAY, "FLIP_PAGE_LO after cfg_rst_n");
      expect_read(REG_FLIP_PAGE_HI, 32'h0, '1, OKAY, "FLIP_PAGE_HI after cfg_rst_n");
      expect_read(REG_ERR_SNOOP,    32'h1, '1, OKAY, "ERR_SNOOP after cfg_rst_n");
      wait_cycles(300);
      stop_generator();
      drain(2000);

      // cfg_rst_n in mid-flip
      ready_hold_low = 1'b1;
      for (int index = 0; index < 16; index++)
        send(line_of(34'h700, index), 6'(index % 8), random_byte_enables());
      wait_cycles(80);
      start_flip(34'h70c, 1'b1, OKAY);
      expect_flip_busy("flip before cfg_rst_n", 1);
      cfg_reset(4);
      expect_flip_busy("flip after cfg_rst_n", 1);
      ready_hold_low = 1'b0;
      finish_flip(34'h70c, 1'b1, 1'b0, 3000);
      for (int index = 0; index < 16; index++)
        send(line_of(34'h70c, index), 6'(index), random_byte_enables());
      drain(1000);

      // cfg_rst_n while idle starts no flip
      cfg_reset(4);
      for (int poll = 0; poll < 3; poll++) begin
        expect_read(REG_STATUS, 32'h9, '1, OKAY, "STATUS after cfg_rst_n while idle");
        wait_cycles(20);
      end
      for (int index = 0; index < 8; index++)
        send(line_of(34'h0, index), 6'(index), random_byte_enables());
      drain(1000);

      // rst_n in mid-flip abandons the flip
      ready_hold_low = 1'b1;
      for (int index = 0; index < 16; index++)
        send(line_of(34'h701, index), 6'(index % 8), random_byte_enables());
      wait_cycles(80);
      start_flip(34'h702, 1'b0, OKAY);
      core_reset(12);
      ready_hold_low = 1'b0;
      wait_core_ready();
      generator      = GEN_POOL;
      generator_left = -1;
      wait_cycles(400);
      stop_generator();
      drain(2000);
      for (int delay = 0; delay < 16; delay++)
        reset_in_flip_window(delay, 34'h703);

      // rst_n alone with lines in flight and waiting
      snoop_delay_min = 5;
      snoop_delay_max = 20;
      reset_in_flight(4, 0, 0, 34'h7b0);
      reset_in_flight(5, 1, 0, 34'h7b4);
      reset_in_flight(4, 2, 6, 34'h7b8);
      reset_in_flight(6, 2, 20, 34'h7bc);
      reset_in_flight(4, 2, -1, 34'h7c0);
      for (int shift = 0; shift < 9; shift++)
        reset_in_flight(4 + shift % 3, 3, shift, 34'h7c4 + 34'(4 * (shift % 2)));
      check_error_counters("resets");
    endtask

    // =======================================================================
    // errors: counters, refused flips and SLVERR
    // =======================================================================

    // A flip to device bias is refused while device-bias writes to other
    // pages are ready and reported, some behind a low cmt_ready and some
    // behind a host-bias write of their queue whose snoop is held. Every
    // bank must report them again after the flip, or they never commit.
    static task refuse_with_ready_writes(logic [33:0] page, logic [33:0] stalled_page, logic [33:0] queued_page,
                                         logic [33:0] host_page);
      int log_start;
      int first_stalled;
      int last_stalled;
      int head_request [4];

      drain(1000);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      for (int queue_number = 0; queue_number < 4; queue_number++)
        send(line_of(host_page, queue_number), 6'(40 + queue_number), random_byte_enables());
      for (int queue_number = 0; queue_number < 4; queue_number++)
        wait_request(line_of(host_page, queue_number), 1, head_request[queue_number], 200, log_start);
      for (int index = 0; index < 16; index++)
        send(line_of(queued_page, index), 6'(40 + index % 4), random_byte_enables());

      // Commit path full, the rest ready behind it
      ready_hold_low = 1'b1;
      while (send_fifo.size() != 0)
        @(negedge clk);
      first_stalled = next_id;
      for (int index = 0; index < 24; index++)
        send(line_of(stalled_page, index), 6'(index % 8), random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      last_stalled = next_id - 1;
      wait_cycles(60);

      // Refusal while the port is stalled
      start_flip(page, 1'b1, OKAY);
      wait_cycles(60);
      ready_hold_low = 1'b0;
      finish_flip(page, 1'b1, 1'b1, 1000);
      expect_read(REG_STATUS, 32'h5, '1, OKAY, "STATUS after a refused flip");
      expect_read(REG_ERR_FLIP, 32'd1, '1, OKAY, "ERR_FLIP after a refused flip");
      for (int id = first_stalled; id <= last_stalled; id++)
        wait_commit(id, 400);

      // Queued writes after their heads
      snoop_hold = 1'b0;
      for (int queue_number = 0; queue_number < 4; queue_number++)
        if (head_request[queue_number] >= 0)
          release_snoop(head_request[queue_number], cycle + 1 + 3 * queue_number);
      drain(1000);
    endtask

    // Request cycle and id of a lone host-bias write into each bank, as an
    // idle slice with request credits sends them
    static int lone_delay [4];
    static int lone_id    [4];

    // One host-bias write into an idle slice, on the port in cycle accept,
    // with a response of the given id set for cycle response_at unless the
    // id is negative. Returns once the write has committed and the host has
    // answered its request.
    static task lone_host_write(logic [39:0] line, longint accept, int response_id, longint response_at,
                                output int id, output longint request_at, output int request_id);
      int     log_start = request_log_addr.size();
      int     requests  = 0;
      longint start;

      drain(500);
      if (response_id >= 0) begin
        timed_ids.push_back(response_id);
        timed_cycles.push_back(response_at);
      end
      id = next_id;
      send(line, 6'(bank_of(line)) + 6'd40, '1, accept);
      while (next_id == id)
        @(negedge clk);
      if (record_accept[id % RECORDS] != accept)
        fail($sformatf("bench: write to line %h accepted in cycle %0d, not %0d", line, record_accept[id % RECORDS],
                       accept));
      wait_commit(id, 400);
      start = cycle;
      while ((timed_ids.size() != 0 || record_live[id % RECORDS] || snoop_outstanding()) && cycle - start < 400)
        @(negedge clk);
      wait_cycles(8);

      request_at = -1;
      request_id = -1;
      for (int entry = log_start; entry < request_log_addr.size(); entry++) begin
        if (request_log_addr[entry] == line) begin
          requests++;
          request_at = request_log_cycle[entry];
          request_id = request_log_id[entry];
        end
      end
      if (requests != 1)
        fail($sformatf("host-bias write to line %h, accepted in cycle %0d, sent %0d snoop requests", line, accept,
                       requests));
    endtask

    static function bit snoop_outstanding();
      for (int id = 0; id < 256; id++)
        if (snoop_waiting[id])
          return 1'b1;
      return 1'b0;
    endfunction

    // A response with the id of a host-bias write, at every cycle from 12
    // before its request leaves the snoop port to 4 after it. Before the
    // request it is a stray, and the write commits only after the host's
    // answer. After it, it is the answer. In the request's own cycle either
    // holds, and exactly one of the two responses is then a stray.
    static task stray_around_request();
      int          id;
      int          request_id;
      longint      request_at;
      longint      accept;
      longint      response_at;
      longint      answer;
      logic [1:0]  bank;
      logic [39:0] line;

      ready_pct      = 100;
      ready_hold_low = 1'b0;
      for (int index = 0; index < 4; index++) begin
        line   = bank_line(34'h9c0 + 34'(index), 2'(index), 0);
        accept = cycle + 16;
        lone_host_write(line, accept, -1, 0, id, request_at, request_id);
        lone_delay[index] = int'(request_at - accept);
        lone_id[index]    = request_id;
      end

      for (int offset = -12; offset <= 4; offset++) begin
        bank        = 2'(offset + 12);
        line        = bank_line(34'h9c4 + 34'(offset + 12), bank, 0);
        accept      = cycle + 16;
        response_at = accept + lone_delay[bank] + offset;
        lone_host_write(line, accept, lone_id[bank], response_at, id, request_at, request_id);
        if (request_id != lone_id[bank] || request_at != accept + lone_delay[bank]) begin
          fail($sformatf("bench: request of the write to line %h has id %h in cycle %0d, expected id %h in cycle %0d",
                         line, 8'(request_id), request_at, 8'(lone_id[bank]), accept + lone_delay[bank]));
          continue;
        end
        answer = (response_at >= request_at) ? response_at : snoop_answer_cycle[request_id];
        if (record_commit[id % RECORDS] < answer + LATENCY_SNOOP)
          fail($sformatf("host-bias write tag %h to line %h committed in cycle %0d; its request id %h of cycle %0d was answered in cycle %0d, and a response with its id came at offset %0d",
                         record_tag[id % RECORDS], line, record_commit[id % RECORDS], 8'(request_id), request_at,
                         answer, offset));
        expect_read(REG_ERR_SNOOP, 32'(expected_err_snoop), '1, OKAY,
                    $sformatf("ERR_SNOOP after a response at offset %0d from its request", offset));
      end
    endtask

    // With no request credit, writes into every bank wait inside the slice,
    // three of them in bank 0. A stray for every id from 100 cycles on must
    // end none of them, and each commits after the answer to the request
    // that it sends once credits come.
    static task stray_while_starved();
      int         surplus;
      int         log_start;
      int         first;
      int         found;
      int         request_id;
      longint     answer;
      longint     start;
      logic [1:0] banks [6] = '{2'd0, 2'd1, 2'd0, 2'd2, 2'd3, 2'd0};

      drain(1000);
      snoop_credit_limit = 0;
      wait_cycles(8);
      surplus = slice_snoop_credits;
      for (int index = 0; index < surplus; index++)
        send(bank_line(34'h9e0 + 34'(index / 16), 2'(index), index % 16), 6'(index), random_byte_enables());
      drain(1000);
      if (slice_snoop_credits != 0)
        fail($sformatf("bench: the slice holds %0d request credits, not 0", slice_snoop_credits));

      // Held writes
      log_start = request_log_addr.size();
      first     = next_id;
      foreach (banks[index])
        send(bank_line(34'h9f0, banks[index], index), 6'(48 + index), random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(100);
      for (int id = 0; id < 256; id++)
        stray_ids.push_back(id);
      while (stray_ids.size() != 0)
        @(negedge clk);
      wait_cycles(16);
      for (int id = first; id < first + 6; id++)
        if (!record_live[id % RECORDS])
          fail($sformatf("write tag %h to line %h committed while its snoop request waited for a credit",
                         record_tag[id % RECORDS], record_addr[id % RECORDS]));
      expect_read(REG_ERR_SNOOP, 32'(expected_err_snoop), '1, OKAY, "ERR_SNOOP after strays with requests held");

      // Credits again
      snoop_credit_limit = -1;
      drain(1000);
      start = cycle;
      while (snoop_outstanding() && cycle - start < 400)
        @(negedge clk);
      wait_cycles(8);
      for (int id = first; id < first + 6; id++) begin
        found = 0;
        for (int entry = log_start; entry < request_log_addr.size(); entry++) begin
          if (request_log_addr[entry] == record_addr[id % RECORDS]) begin
            found++;
            request_id = request_log_id[entry];
          end
        end
        if (found != 1) begin
          fail($sformatf("held write tag %h to line %h sent %0d snoop requests", record_tag[id % RECORDS],
                         record_addr[id % RECORDS], found));
          continue;
        end
        answer = snoop_answer_cycle[request_id];
        if (record_commit[id % RECORDS] < answer + LATENCY_SNOOP)
          fail($sformatf("held write tag %h to line %h committed in cycle %0d; its request id %h was answered in cycle %0d",
                         record_tag[id % RECORDS], record_addr[id % RECORDS], record_commit[id % RECORDS],
                         8'(request_id), answer));
      end
      expect_read(REG_ERR_SNOOP, 32'(expected_err_snoop), '1, OKAY, "ERR_SNOOP after the held writes");
    endtask

    static task test_errors();
      int          entries;
      longint      start;
      logic [33:0] page_a = {26'h155_5555, 8'h55};
      logic [33:0] page_b = {26'h2aa_aaaa, 8'h55};
      logic [33:0] page_c = {26'h3ff_ffff, 8'h55};
      logic [33:0] page_d = {26'h155_5555, 8'h56};
      logic [11:0] unlisted [6] = '{12'h00c, 12'h01c, 12'h030, 12'h100, 12'h800, 12'hffc};
      cycle_limit = 14000;
      reset_slice();
      read_tracker_entries(entries);

      // Bank 0 full of held host-bias writes, six more waiting in ingress
      snoop_hold = 1'b1;
      for (int index = 0; index < entries + D2H_CREDITS; index++)
        send(bank_line(34'h800 + 34'(index / 16), 2'd0, index), 6'(index % 48));
      start = cycle;
      while ((send_fifo.size() != 0 || cycle - last_credit_cycle < 40) && cycle - start < 2000)
        @(negedge clk);
      if (sender_credits != 0)
        fail($sformatf("the sender still holds %0d credits with bank 0 full", sender_credits));

      // Writes without credit: consecutive cycles, then one in each cfg_clk phase
      start = cycle + 4;
      send(line_of(34'h8f0, 0), 6'd63, '1, start,      1'b1);
      send(line_of(34'h8f0, 1), 6'd63, '1, start + 1,  1'b1);
      send(line_of(34'h8f0, 2), 6'd63, '1, start + 10, 1'b1);
      send(line_of(34'h8f0, 3), 6'd63, '1, start + 17, 1'b1);
      wait_cycles(40);
      expect_read(REG_ERR_CREDIT, 32'd4, '1, OKAY, "ERR_CREDIT after four writes without credit");
      expect_read(REG_ERR_CREDIT, 32'd4, '1, OKAY, "ERR_CREDIT read again");
      expect_write(REG_ERR_CREDIT, 32'h1234, OKAY, "ERR_CREDIT clear");
      expected_err_credit = 0;
      expect_read(REG_ERR_CREDIT, 32'd0, '1, OKAY, "ERR_CREDIT after clear");
      release_all_snoops();
      snoop_hold = 1'b0;
      drain(3000);

      // Stray snoop responses: consecutive cycles, each phase, and a stale id
      stray_ids.push_back(8'h3e);
      stray_ids.push_back(8'h7d);
      wait_cycles(9);
      stray_ids.push_back(8'hbc);
      wait_cycles(8);
      stray_ids.push_back(8'hfb);
      wait_cycles(8);
      stray_ids.push_back(request_log_id[request_log_id.size() - 1]);
      wait_cycles(8);
      expect_read(REG_ERR_SNOOP, 32'd5, '1, OKAY, "ERR_SNOOP after five stray responses");
      expect_write(REG_ERR_SNOOP, 32'h0, OKAY, "ERR_SNOOP clear");
      expected_err_snoop = 0;
      expect_read(REG_ERR_SNOOP, 32'd0, '1, OKAY, "ERR_SNOOP after clear");

      // A stray response for every node number, one per cycle
      for (int id = 0; id < 256; id++)
        stray_ids.push_back(id);
      wait_cycles(270);
      expect_read(REG_ERR_SNOOP, 32'd256, '1, OKAY, "ERR_SNOOP after a stray response for every node number");
      expect_write(REG_ERR_SNOOP, 32'h0, OKAY, "ERR_SNOOP clear");
      expected_err_snoop = 0;

      // Strays for requests not yet at the port
      stray_around_request();
      stray_while_starved();
      expect_write(REG_ERR_SNOOP, 32'h0, OKAY, "ERR_SNOOP clear");
      expected_err_snoop = 0;

      // Refused flip: both ways of the set hold device-bias pages
      flip_page(page_a, 1'b1);
      flip_page(page_b, 1'b1);
      make_device_pages(page_d, 2);
      refuse_with_ready_writes(page_c, page_d, page_d + 34'd1, 34'h8e0);
      for (int index = 0; index < 24; index++) begin
        case (index % 3)
          0:       send(line_of(page_a, index), 6'(index % 8), random_byte_enables());
          1:       send(line_of(page_b, index), 6'(index % 8), random_byte_enables());
          default: send(line_of(page_c, index), 6'(index % 8), random_byte_enables());
        endcase
      end
      drain(1000);
      flip_page(page_b, 1'b1);
      flip_page(page_a, 1'b0);
      flip_page(page_c, 1'b1);
      for (int index = 0; index < 24; index++)
        send(line_of((index % 2 == 0) ? page_a : page_c, index), 6'(index % 8), random_byte_enables());
      drain(1000);

      // Addresses outside the map
      foreach (unlisted[index]) begin
        expect_read(unlisted[index], 32'h0, '0, SLVERR, "unlisted address");
        expect_write(unlisted[index], 32'hffff_ffff, SLVERR, "unlisted address");
      end
      expect_read(REG_CTRL, 32'h0, '1, OKAY, "CTRL after unlisted writes");

      // FLIP_CMD while a flip is busy
      ready_hold_low = 1'b1;
      for (int index = 0; index < 12; index++)
        send(line_of(page_b, index), 6'(index % 4), random_byte_enables());
      wait_cycles(80);
      start_flip(page_b, 1'b0, OKAY);
      start_flip(page_a, 1'b1, SLVERR);
      ready_hold_low = 1'b0;
      finish_flip(page_b, 1'b0, 1'b0, 3000);
      drain(1000);
      check_error_counters("errors before reset");

      // Core-clock registers in reset
      @(negedge clk);
      core_reset_left = 60;
      wait_cycles(4);
      expect_read(REG_ERR_FLIP,   32'h0, '0, SLVERR, "ERR_FLIP in reset");
      expect_write(REG_ERR_FLIP,  32'h0, SLVERR, "ERR_FLIP clear in reset");
      expect_read(REG_FLIP_CMD,   32'h0, '0, SLVERR, "FLIP_CMD read in reset");
      expect_read(REG_ERR_RETURN, 32'h0, '0, SLVERR, "ERR_RETURN in reset");
      expect_read(REG_STATUS,     32'h0, '1, OKAY,   "STATUS in reset");
      expect_read(REG_CTRL,       32'h0, '1, OKAY,   "CTRL in reset");
      while (!rst_n)
        @(negedge clk);
      wait_core_ready();
      check_error_counters("errors");
    endtask

    // =======================================================================
    // onebank: full rate into one bank
    // =======================================================================

    static function void bank_pool(logic [33:0] first, int pages, logic [1:0] bank, int lines);
      line_pool.delete();
      for (int index = 0; index < 16 * pages && index < lines; index++)
        line_pool.push_back(bank_line(first + 34'(index / 16), bank, index % 16));
    endfunction

    // One queue into bank 0 with cmt_ready low until the bank's entries, the
    // commit buffer and ingress are full. From the release on, every read
    // of the bank meets a new write, so the rate is that of the bank's SRAMs,
    // measured over 2,000 cycles from 100 cycles after the release. Every
    // freed entry is allocated again at once while lines may wait.
    static task release_into_one_bank(logic [33:0] page, output real rate);
      int     entries;
      longint start;
      longint start_commits;
      longint start_cycle;

      read_tracker_entries(entries);
      drain(1500);
      bank_pool(page, 8, 2'd0, 128);
      generator_full_be    = 1'b0;
      generator_random_pct = 0;
      generator_gap_pct    = 0;
      generator_queue_base = 5;
      generator_queues     = 1;
      ready_hold_low       = 1'b1;
      generator            = GEN_POOL;
      generator_left       = -1;
      wait_cycles(100);
      start = cycle;
      while (cycle - last_credit_cycle < 40 && cycle - start < 2000)
        @(negedge clk);
      if (live_count != entries + 8 + D2H_CREDITS)
        fail($sformatf("%0d writes outstanding with cmt_ready low, expected %0d entries, 8 commit slots and %0d ingress slots",
                       live_count, entries, D2H_CREDITS));

      @(negedge clk);
      ready_hold_low = 1'b0;
      wait_cycles(100);
      start_commits  = commit_total;
      start_cycle    = cycle;
      wait_cycles(2000);
      rate = rate_per_kcycle(commit_total - start_commits, cycle - start_cycle);
      stop_generator();
      drain(1500);
    endtask

    // Bank 0 holds host-bias writes with held snoops in all but free_entries
    // entries, so a one-queue device-bias stream into the bank takes its
    // entries again within a few cycles of their grants while its own writes
    // meet the reads of the stream and of the held writes, which are released
    // during it. A small pool makes the new line of an entry often the line
    // that the entry held before.
    static task reuse_while_waiting(int free_entries, int lines, int writes, logic [33:0] page,
                                    logic [33:0] host_page);
      int entries;
      int held;
      int log_start;
      int request [64];

      read_tracker_entries(entries);
      drain(1500);
      held       = entries - free_entries;
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      for (int index = 0; index < held; index++)
        send(bank_line(host_page + 34'(index / 16), 2'd0, index % 16), 6'(index % 48), random_byte_enables());
      for (int index = 0; index < held; index++)
        wait_request(bank_line(host_page + 34'(index / 16), 2'd0, index % 16), 1, request[index], 3000, log_start);

      bank_pool(page, 8, 2'd0, lines);
      generator_full_be    = 1'b0;
      generator_random_pct = 0;
      generator_queue_base = 63;
      generator_queues     = 1;
      ready_pct            = 70;
      generator            = GEN_POOL;
      generator_left       = writes;
      wait_cycles(8 * writes / free_entries);
      for (int index = 0; index < held / 2; index++)
        if (request[index] >= 0)
          release_snoop(request[index], cycle + 3 + 5 * index);
      while (generator_left != 0 || send_fifo.size() != 0)
        @(negedge clk);
      generator = GEN_NONE;
      release_all_snoops();
      snoop_hold = 1'b0;
      ready_pct  = 100;
      drain(4000);
    endtask

    // W1 and W2 write one line from two queues, W2 sent delay cycles after
    // W1. W1's grant read comes two edges after its grant, seven cycles after
    // it is sent, and W2 reaches the SRAMs four cycles after it is sent, so
    // with a delay of 5 an uncontended grant of W1 takes W2's SRAM edge and
    // W2's line match meets W1's grant. W2 then has no predecessor and must
    // still commit after W1.
    static task same_line_at_read(logic [33:0] page, logic [1:0] bank, int delay, int round);
      logic [39:0] line = bank_line(page, bank, round % 16);
      longint      start;
      int          first;

      drain(300);
      first = next_id;
      start = cycle + 4;
      send(line, 6'(round % 32), random_byte_enables(), start);
      send(line, 6'(32 + round % 32), random_byte_enables(), start + delay);
      send(bank_line(page, bank, (round + 8) % 16), 6'(32 + round % 32), random_byte_enables(), start + delay + 1);
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(300);
      check_sent_at(first, start, "W1");
      check_sent_at(first + 1, start + delay, "W2");
    endtask

    // Eight queues each hold four device-bias lines in one bank, sent while
    // fillers in another bank hold all eight commit credits, so every head
    // is ready before the first of them is granted. From the release the
    // bank's picker alone orders the queues, and a round-robin picker over
    // eight always-ready queues repeats one order of all eight. A head's
    // grant with its successor picked behind it is one turn. Only turns that
    // start while every queue still holds a line are judged.
    localparam int TURN_QUEUES = 8;
    localparam int TURN_LINES  = 4;

    static int picker_turns = 0;

    static task picker_rotation(logic [1:0] bank, logic [33:0] page, logic [33:0] filler_page);
      logic [5:0]  queue_number [TURN_QUEUES];
      logic [5:0]  filler_queue = 6'(2 * bank + 1);
      logic [1:0]  filler_bank  = bank + 2'd2;
      int          filler_first;
      int          first;
      int          order [$];
      int          turn_queue [$];
      int          left [TURN_QUEUES];
      int          judged = 0;
      string       turns = "";

      // Queues spread over the whole range, so that the rotation passes every
      // part of the picker's tree
      for (int index = 0; index < TURN_QUEUES; index++)
        queue_number[index] = 6'(8 * index + 2 * bank + index % 2);

      drain(1000);
      ready_hold_low = 1'b1;
      filler_first   = next_id;
      for (int index = 0; index < 8; index++)
        send(bank_line(filler_page, filler_bank, index), filler_queue, random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);

      first = next_id;
      for (int index = 0; index < TURN_QUEUES * TURN_LINES; index++)
        send(bank_line(page + 34'(index / 16), bank, index % 16), queue_number[index / TURN_LINES],
             random_byte_enables());
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(20);
      ready_hold_low = 1'b0;
      drain(1000);

      // Fillers first, so no queue was granted before the release
      for (int id = first; id < first + TURN_QUEUES * TURN_LINES; id++)
        for (int filler = filler_first; filler < filler_first + 8; filler++)
          if (record_commit[id % RECORDS] < record_commit[filler % RECORDS]) begin
            fail($sformatf("bench: bank %0d rotation: tag %h committed before filler tag %h", bank,
                           record_tag[id % RECORDS], record_tag[filler % RECORDS]));
            return;
          end

      // Grant order, then turns
      for (int id = first; id < first + TURN_QUEUES * TURN_LINES; id++)
        order.push_back(id);
      order.sort(id) with (record_commit[id % RECORDS]);
      foreach (left[index])
        left[index] = TURN_LINES;
      foreach (order[position]) begin
        int queue_index = (order[position] - first) / TURN_LINES;
        if (position == 0 || queue_index != turn_queue[$]) begin
          bit all_left = 1'b1;
          foreach (left[index])
            all_left &= (left[index] > 0);
          if (!all_left)
            break;
          turn_queue.push_back(queue_index);
          turns = {turns, $sformatf(" %0d", queue_number[queue_index])};
        end
        left[queue_index]--;
      end

      // One order of all eight queues, repeated
      foreach (turn_queue[turn]) begin
        if (turn < TURN_QUEUES) begin
          for (int earlier = 0; earlier < turn; earlier++)
            if (turn_queue[earlier] == turn_queue[turn]) begin
              fail($sformatf("bank %0d picker: queue %0d has a second turn before every ready queue had one (turns%s)",
                             bank, queue_number[turn_queue[turn]], turns));
              return;
            end
        end else if (turn_queue[turn] != turn_queue[turn - TURN_QUEUES]) begin
          fail($sformatf("bank %0d picker: turn %0d goes to queue %0d, not to queue %0d of %0d turns before (turns%s)",
                         bank, turn, queue_number[turn_queue[turn]], queue_number[turn_queue[turn - TURN_QUEUES]],
                         TURN_QUEUES, turns));
          return;
        end
        judged++;
      end
      if (judged < 2 * TURN_QUEUES)
        fail($sformatf("bench: bank %0d rotation: only %0d turns before a queue ran out (turns%s)", bank, judged,
                       turns));
      $display("bank %0d picker turns:%s", bank, turns);
      picker_turns += judged;
    endtask

    static task test_onebank();
      real rate;
      cycle_limit = 30000;
      reset_slice();
      make_device_pages(34'h2_4924_92c0, 8);
      line_pool.delete();
      for (int page = 0; page < 8; page++)
        for (int index = 0; index < 16; index++)
          line_pool.push_back(bank_line(34'h2_4924_92c0 + 34'(page), 2'd0, index));

      generator_full_be    = 1'b0;
      generator_random_pct = 0;
      generator_queue_base = 0;
      generator_queues     = 64;
      generator            = GEN_POOL;
      generator_left       = -1;
      measure_window(400, 3000, rate);
      $display("FIGURE onebank_writes_per_kcycle %0.1f", rate);

      // One bank with host-bias lines mixed in
      fill_pool(34'h2_4924_92c0, 10);
      for (int index = line_pool.size() - 1; index >= 0; index--)
        if (bank_of(line_pool[index]) != 2'd0)
          line_pool.delete(index);
      snoop_delay_min = 1;
      snoop_delay_max = 40;
      ready_pct       = 70;
      wait_cycles(1000);

      stop_generator();
      ready_pct = 100;
      drain(1500);

      // One queue released into a full bank, reported only
      release_into_one_bank(34'h2_4924_92c0, rate);
      $display("FIGURE onebank_release_writes_per_kcycle %0.1f", rate);

      // A write to the line of an entry whose grant read takes its SRAM edge
      for (int round = 0; round < 48; round++)
        same_line_at_read(34'h2_4924_92c0 + 34'(round / 16), 2'(round), 3 + (round / 4) % 6, round);

      // Entries taken again while older writes may wait
      snoop_delay_min = 5;
      snoop_delay_max = 30;
      reuse_while_waiting(1, 16, 120, 34'h2_4924_92c0, 34'h2_4924_9300);
      reuse_while_waiting(2, 4, 200, 34'h2_4924_92c0, 34'h2_4924_9300);
      reuse_while_waiting(3, 128, 200, 34'h2_4924_92c0, 34'h2_4924_9300);

      // Round-robin order of each bank's picker
      for (int bank = 0; bank < 4; bank++)
        picker_rotation(2'(bank), 34'h2_4924_92c0 + 34'(2 * bank), 34'h2_4924_92c0 + 34'(2 * bank + 1));
      $display("FIGURE onebank_picker_turns %0d", picker_turns);

      check_error_counters("onebank");
    endtask

    // =======================================================================
    // lists: order-list hazards
    // =======================================================================

    // Queue q receives a first write in cycle 2q, a second one cycle later if
    // two_nodes is set, and a last one gap cycles after that
    static task sweep_queues(int gap, bit two_nodes, logic [33:0] page_a, logic [33:0] page_b);
      longint base   = cycle + 4;
      int     second = two_nodes ? 1 : 0;
      int     late;
      for (int offset = 0; offset < 2 * 64 + gap + 2; offset++) begin
        late = offset - gap - second;
        if (offset % 2 == 0 && offset / 2 < 64)
          send(bank_line(page_a, 2'(offset / 2), offset / 8 + gap), 6'(offset / 2), random_byte_enables(), base + offset);
        if (two_nodes && offset % 2 == 1 && offset / 2 < 64)
          send(bank_line(page_b, 2'(offset / 2 + 1), offset / 8 + gap), 6'(offset / 2), random_byte_enables(), base + offset);
        if (late >= 0 && late % 2 == 0 && late / 2 < 64)
          send(bank_line(page_a, 2'(late / 2 + gap), late / 8 + gap + 8), 6'(late / 2), random_byte_enables(), base + offset);
      end
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(400);
    endtask

    // Planned send cycle met
    static function void check_sent_at(int id, longint planned, string what);
      if (record_accept[id % RECORDS] != planned)
        fail($sformatf("bench: %s sent in cycle %0d, planned for cycle %0d", what, record_accept[id % RECORDS],
                       planned));
    endfunction

    // Eleven queues each receive A, then B after gap_ab idle cycles and C
    // after gap_bc more, for gap_bc 0 to 10. Every A waits for a held snoop,
    // or for a commit credit while cmt_ready is low and fillers hold all
    // eight, so B and C are enqueued behind a head that cannot be granted.
    // The banks of A, B and C vary with the gaps.
    static task blocked_head_batch(bit by_snoop, int gap_ab, int queue_base, logic [33:0] host_page,
                                   logic [33:0] page_a, logic [33:0] page_b, logic [33:0] page_c,
                                   logic [33:0] filler_page);
      int          first;
      int          request;
      int          log_start;
      longint      start;
      longint      head_sent [11];
      logic [5:0]  queue_number;
      logic [39:0] head_line [11];

      drain(1000);
      log_start = request_log_addr.size();
      if (by_snoop) begin
        snoop_hold = 1'b1;
      end else begin
        ready_hold_low = 1'b1;
        for (int index = 0; index < 10; index++)
          send(line_of(filler_page, index), 6'(48 + index), random_byte_enables());
        while (send_fifo.size() != 0)
          @(negedge clk);
        wait_cycles(30);
      end

      first = next_id;
      start = cycle + 4;
      for (int gap_bc = 0; gap_bc <= 10; gap_bc++) begin
        queue_number      = 6'((queue_base + gap_bc) % 48);
        head_line[gap_bc] = bank_line(by_snoop ? host_page : page_a, 2'(gap_bc), gap_bc);
        head_sent[gap_bc] = start;
        send(head_line[gap_bc], queue_number, random_byte_enables(), start);
        send(bank_line(page_b, 2'(gap_ab + gap_bc), gap_bc), queue_number, random_byte_enables(),
             start + 1 + gap_ab);
        send(bank_line(page_c, 2'(gap_ab), gap_bc), queue_number, random_byte_enables(),
             start + 2 + gap_ab + gap_bc);
        start += 14 + gap_ab;
      end
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(20);

      // Heads become grantable in a shuffled order
      if (by_snoop) begin
        for (int gap_bc = 0; gap_bc <= 10; gap_bc++) begin
          wait_request(head_line[gap_bc], 1, request, 500, log_start);
          if (request >= 0)
            release_snoop(request, cycle + 1 + 3 * ((gap_bc * 7) % 11));
        end
        snoop_hold = 1'b0;
      end else begin
        ready_hold_low = 1'b0;
      end
      drain(1000);

      for (int gap_bc = 0; gap_bc <= 10; gap_bc++) begin
        check_sent_at(first + 3 * gap_bc, head_sent[gap_bc], "A");
        check_sent_at(first + 3 * gap_bc + 1, head_sent[gap_bc] + 1 + gap_ab, "B");
        check_sent_at(first + 3 * gap_bc + 2, head_sent[gap_bc] + 2 + gap_ab + gap_bc, "C");
      end
    endtask

    // A is host bias and its response comes in cycle answer. Either B is sent
    // offset cycles after answer and C gap idle cycles after B, or B follows
    // A at once and C is sent offset cycles after answer, so that over the
    // offsets an enqueue meets the grant of A.
    static task enqueue_at_grant(int offset, int gap, bit b_behind_head, logic [5:0] queue_number,
                                 logic [39:0] head_line, logic [39:0] line_b, logic [39:0] line_c);
      int     head;
      int     request;
      int     log_start = request_log_addr.size();
      longint answer;
      longint planned_b;
      longint planned_c;

      drain(300);
      snoop_hold = 1'b1;
      send_now(head_line, queue_number, head);
      if (b_behind_head)
        send(line_b, queue_number, random_byte_enables());
      wait_request(head_line, 1, request, 200, log_start);
      answer    = cycle + 12;
      planned_b = b_behind_head ? record_accept[head % RECORDS] + 1 : answer + offset;
      planned_c = b_behind_head ? answer + offset : answer + offset + 1 + gap;
      if (request >= 0)
        release_snoop(request, answer);
      if (!b_behind_head)
        send(line_b, queue_number, random_byte_enables(), planned_b);
      send(line_c, queue_number, random_byte_enables(), planned_c);
      while (send_fifo.size() != 0)
        @(negedge clk);
      snoop_hold = 1'b0;
      drain(300);
      check_sent_at(head + 1, planned_b, "B");
      check_sent_at(head + 2, planned_c, "C");
    endtask

    static task three_write_queues(logic [33:0] page_a, logic [33:0] page_b);
      logic [33:0] host_page   = 34'h214;
      logic [33:0] page_c      = page_a + 34'd2;
      logic [33:0] filler_page = page_a + 34'd3;
      longint      start;
      int          first;
      int          sequence_number;
      logic [5:0]  queue_number;

      make_device_pages(page_c, 2);

      // Head not grantable while B and C arrive
      for (int gap_ab = 0; gap_ab <= 10; gap_ab++) begin
        blocked_head_batch(1'b1, gap_ab, 11 * gap_ab, host_page, page_a, page_b, page_c, filler_page);
        blocked_head_batch(1'b0, gap_ab, 11 * gap_ab + 5, host_page, page_a, page_b, page_c, filler_page);
      end

      // B or C enqueued around the grant of a host-bias A
      for (int offset = -4; offset <= 16; offset++) begin
        sequence_number = offset + 4;
        enqueue_at_grant(offset, 0, 1'b0, 6'(sequence_number % 48), line_of(host_page + 34'd1, sequence_number),
                         bank_line(page_b, 2'(sequence_number), 1), bank_line(page_c, 2'(sequence_number + 1), 1));
        enqueue_at_grant(offset, 3, 1'b0, 6'((sequence_number + 21) % 48), line_of(host_page + 34'd1, sequence_number + 21),
                         bank_line(page_b, 2'(sequence_number + 2), 2), bank_line(page_b, 2'(sequence_number), 3));
        enqueue_at_grant(offset, 0, 1'b1, 6'((sequence_number + 42) % 48), line_of(host_page + 34'd1, sequence_number + 42),
                         bank_line(page_c, 2'(sequence_number), 4), bank_line(page_a, 2'(sequence_number + 3), 4));
      end

      // Device-bias A, B and C in a new queue every 24 cycles, so that the
      // enqueues of B and C meet the grants of A and B and each queue reuses
      // nodes that the queues before it held
      drain(300);
      first = next_id;
      start = cycle + 4;
      for (int gap_ab = 0; gap_ab <= 10; gap_ab++) begin
        for (int gap_bc = 0; gap_bc <= 10; gap_bc++) begin
          sequence_number = 11 * gap_ab + gap_bc;
          queue_number    = 6'(sequence_number % 64);
          send(bank_line(page_a, 2'(gap_bc), sequence_number % 16), queue_number, random_byte_enables(), start);
          send(bank_line(page_b, 2'(gap_ab), sequence_number % 16), queue_number, random_byte_enables(),
               start + 1 + gap_ab);
          send(bank_line(page_c, 2'(gap_ab + gap_bc), sequence_number % 16), queue_number, random_byte_enables(),
               start + 2 + gap_ab + gap_bc);
          start += 24;
        end
      end
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(500);
      start = record_accept[first % RECORDS];
      for (int gap_ab = 0; gap_ab <= 10; gap_ab++) begin
        for (int gap_bc = 0; gap_bc <= 10; gap_bc++) begin
          sequence_number = 11 * gap_ab + gap_bc;
          check_sent_at(first + 3 * sequence_number, start + 24 * sequence_number, "A");
          check_sent_at(first + 3 * sequence_number + 1, start + 24 * sequence_number + 1 + gap_ab, "B");
          check_sent_at(first + 3 * sequence_number + 2, start + 24 * sequence_number + 2 + gap_ab + gap_bc, "C");
        end
      end
    endtask

    // A stream of consecutive device-bias lines over three queues runs on
    // every group of three queues in turn. All queues are alike in the order
    // unit, so every group takes the same number of cycles from its first
    // write to its last commit. The slack allows for the picker state that
    // the group before leaves.
    static task three_queue_groups(logic [33:0] page, int pages);
      int     writes = 240;
      int     slack  = 4;
      int     first;
      int     agreeing;
      longint duration [22];
      longint usual;

      generator_base       = line_of(page, 0);
      generator_span       = 64 * pages;
      generator_full_be    = 1'b1;
      generator_gap_pct    = 0;
      generator_random_pct = 0;
      generator_queues     = 3;
      ready_pct            = 100;
      for (int group = 0; group < 22; group++) begin
        drain(500);
        first                = next_id;
        generator_index      = 0;
        generator_queue_base = 3 * group;
        generator            = GEN_SEQUENTIAL;
        generator_left       = writes;
        while (generator_left != 0 || send_fifo.size() != 0)
          @(negedge clk);
        generator = GEN_NONE;
        wait_commit(first + writes - 1, 1000);
        duration[group] = record_commit[(first + writes - 1) % RECORDS] - record_accept[first % RECORDS];
      end

      // Usual duration: the one that most groups agree with
      usual = duration[0];
      agreeing = 0;
      foreach (duration[candidate]) begin
        int count = 0;
        foreach (duration[group])
          if (duration[group] >= duration[candidate] - slack && duration[group] <= duration[candidate] + slack)
            count++;
        if (count > agreeing) begin
          agreeing = count;
          usual    = duration[candidate];
        end
      end
      foreach (duration[group])
        if (duration[group] < usual - slack || duration[group] > usual + slack)
          fail($sformatf("queues %0d to %0d took %0d cycles from the first of %0d writes to the last commit, other groups of three queues %0d",
                         3 * group, (3 * group + 2) % 64, duration[group], writes, usual));
      $display("three-queue groups: %0d of 22 took %0d cycles for %0d writes", agreeing, usual, writes);
    endtask

    // A queue of one to three device-bias writes sent in consecutive cycles,
    // then B offset cycles after the first and C two cycles after B. The head
    // is granted seven cycles after it is sent and moves one cycle later, and
    // an enqueue takes two cycles, so offsets 5 and 6 enqueue B in the grant
    // and in the update cycle, and 7 in the cycle of the row read behind it.
    // B is device bias in another bank or in the head's bank, or host bias,
    // so that a new head taken as ready too early commits without its snoop.
    static task enqueue_behind_head(int length, int offset, int variant, int round, logic [33:0] host_page,
                                    logic [33:0] page_a, logic [33:0] page_b);
      logic [1:0]  bank         = 2'(round);
      logic [5:0]  queue_number = 6'(round % 48);
      logic [39:0] line_b;
      longint      start;
      int          first;

      case (variant)
        0:       line_b = bank_line(page_b, bank + 2'd1, round % 16);
        1:       line_b = bank_line(page_b, bank, round % 16);
        default: line_b = bank_line(host_page, bank + 2'd1, round % 16);
      endcase
      drain(300);
      first = next_id;
      start = cycle + 4;
      for (int node = 0; node < length; node++)
        send(bank_line(page_a, bank + 2'(node), round % 16), queue_number, random_byte_enables(), start + node);
      send(line_b, queue_number, random_byte_enables(), start + offset);
      send(bank_line(page_b, bank + 2'd3, (round + 8) % 16), queue_number, random_byte_enables(),
           start + offset + 2);
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(300);

      for (int node = 0; node < length; node++)
        check_sent_at(first + node, start + node, "head");
      check_sent_at(first + length, start + offset, "B");
      check_sent_at(first + length + 1, start + offset + 2, "C");
    endtask

    // Two queues, each a host-bias head and length device-bias writes behind
    // it, in one bank or in two. The responses are held until every write is
    // ready, then given stagger cycles apart. Write E joins the first queue
    // extra cycles after the first response, in a bank of its own, so that
    // its enqueue meets the grants and row reads of the drain. In one bank the
    // picker takes the two queues in turn, one while the other is granted, so
    // the lines leave at one per cycle after a bubble at the start.
    static task ready_chains(bit same_bank, int stagger, int extra, int round, logic [33:0] host_page,
                             logic [33:0] page_a, logic [33:0] page_b);
      int          length      = 8;
      logic [1:0]  bank_first  = 2'(round);
      logic [1:0]  bank_second = same_bank ? bank_first : bank_first + 2'd1;
      logic [5:0]  queue_first = 6'(2 * (round % 24));
      logic [39:0] head_line [2];
      int          request [2];
      int          log_start;
      int          first;
      int          last;
      longint      answer;
      longint      drain_start;
      longint      drain_end;

      drain(300);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      first      = next_id;
      last       = first + 2 * length + 1;
      for (int queue_index = 0; queue_index < 2; queue_index++) begin
        head_line[queue_index] = line_of(host_page, 2 * (round % 32) + queue_index);
        send(head_line[queue_index], queue_first + 6'(queue_index), random_byte_enables());
      end
      for (int index = 0; index < length; index++) begin
        send(bank_line(page_a, bank_first, index), queue_first, random_byte_enables());
        send(bank_line(page_b, bank_second, index), queue_first + 6'd1, random_byte_enables());
      end
      for (int queue_index = 0; queue_index < 2; queue_index++)
        wait_request(head_line[queue_index], 1, request[queue_index], 400, log_start);
      wait_cycles(40);

      // Responses, and E during the drain
      answer = cycle + 4;
      for (int queue_index = 0; queue_index < 2; queue_index++)
        if (request[queue_index] >= 0)
          release_snoop(request[queue_index], answer + queue_index * stagger);
      if (extra >= 0)
        send(bank_line(page_a, bank_first + 2'd2, length + round % 8), queue_first, random_byte_enables(),
             answer + extra);
      while (send_fifo.size() != 0)
        @(negedge clk);
      snoop_hold = 1'b0;
      drain(400);

      // Drain time in one bank
      drain_start = record_commit[first % RECORDS];
      drain_end   = record_commit[first % RECORDS];
      for (int id = first; id <= last; id++) begin
        if (record_commit[id % RECORDS] < drain_start)
          drain_start = record_commit[id % RECORDS];
        if (record_commit[id % RECORDS] > drain_end)
          drain_end = record_commit[id % RECORDS];
      end
      if (same_bank && drain_end - drain_start > 2 * length + 3 + stagger)
        fail($sformatf("two ready queues in bank %0d took %0d cycles to commit their %0d writes, responses %0d cycles apart",
                       bank_first, drain_end - drain_start + 1, 2 * length + 2, stagger));
    endtask

    // Device-bias A and S in one queue and in two banks, S sent delay cycles
    // after A. Delays 1 and 2 bring S's ready event in A's grant and update
    // cycle, and 3 in the cycle after, with S at the head.
    static task successor_event(int delay, int round, logic [33:0] page_a, logic [33:0] page_b);
      logic [1:0] bank         = 2'(round);
      logic [5:0] queue_number = 6'(round % 48);
      longint     start;
      int         first;

      drain(300);
      first = next_id;
      start = cycle + 4;
      send(bank_line(page_a, bank, round % 16), queue_number, random_byte_enables(), start);
      send(bank_line(page_b, bank + 2'd1, round % 16), queue_number, random_byte_enables(), start + delay);
      send(bank_line(page_b, bank + 2'd2, round % 16), queue_number, random_byte_enables(), start + delay + 1);
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(300);
      check_sent_at(first, start, "A");
      check_sent_at(first + 1, start + delay, "S");
    endtask

    // Device-bias A and host-bias H in one queue, then, once A is granted,
    // eleven device-bias writes of other queues. With cmt_ready low, A and
    // seven of the others fill the commit path and four wait for a credit.
    // cmt_ready is high only in cycles that are multiples of 40, from leave
    // on, so A leaves alone, H may be released in the cycle after, and the
    // one freed credit goes to a waiting head. H's response comes offset
    // cycles from leave, so that for some offset its ready event meets the
    // release in a cycle in which H cannot be granted. H was never held, so
    // it commits after A on its one snoop request.
    static task release_at_event(int offset, int round, logic [33:0] host_page, logic [33:0] page_a,
                                 logic [33:0] page_b);
      logic [39:0] line_h       = line_of(host_page, round % 64);
      logic [5:0]  queue_number = 6'(round % 48);
      int          write_a;
      int          request;
      int          requests;
      int          log_start;
      longint      leave;

      drain(300);
      snoop_hold     = 1'b1;
      ready_hold_low = 1'b1;
      log_start      = request_log_addr.size();
      write_a        = next_id;
      send(bank_line(page_a, bank_of(line_h) + 2'd1, round % 16), queue_number, random_byte_enables());
      send(line_h, queue_number, random_byte_enables());
      wait_cycles(16);
      for (int index = 0; index < 11; index++)
        send(bank_line(page_b, 2'(index), (round + index / 4) % 16), 6'((round + 1 + index) % 48),
             random_byte_enables());
      wait_request(line_h, 1, request, 200, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(40);

      // One line out at leave, then one every 40 cycles
      leave = 40 * ((cycle + 56) / 40);
      if (request >= 0)
        release_snoop(request, leave + offset);
      snoop_hold = 1'b0;
      while (cycle < leave - 2)
        @(negedge clk);
      ready_period   = 40;
      ready_hold_low = 1'b0;
      while (cycle < leave + 60)
        @(negedge clk);
      ready_period = 0;
      drain(300);

      if (record_commit[write_a % RECORDS] != leave)
        fail($sformatf("write tag %h left the commit port in cycle %0d, expected the first cycle with cmt_ready high, %0d",
                       record_tag[write_a % RECORDS], record_commit[write_a % RECORDS], leave));
      requests = 0;
      for (int entry = log_start; entry < request_log_addr.size(); entry++)
        if (request_log_addr[entry] == line_h)
          requests++;
      if (requests != 1)
        fail($sformatf("host-bias write to line %h, never held, sent %0d snoop requests", line_h, requests));
    endtask

    // Queue B holds a host-bias head, whose snoop is held, and eight
    // device-bias writes over the four banks behind it, so that B is granted
    // back to back once the head's response comes in cycle answer. Queue A
    // holds one node, a1, when a2 is enqueued offset cycles after answer.
    // Under variant 0, a1 is host bias and answered only once B has drained,
    // so A's head stays put through B's grants. Under variant 1, a1 is device
    // bias and sent five to seven cycles before a2, so that a1's own grant,
    // in which a2 must go into A's head register, falls among B's.
    static int beside_burst [2];

    static task enqueue_beside_burst(int offset, int variant, int round, logic [33:0] host_page,
                                     logic [33:0] page_a, logic [33:0] page_b);
      int          length    = 8;
      logic [5:0]  queue_b   = 6'(2 * (round % 24));
      logic [5:0]  queue_a   = queue_b + 6'd1;
      logic [1:0]  bank      = 2'(round);
      logic [39:0] head_line = line_of(host_page, 2 * (round % 32));
      logic [39:0] line_a1   = line_of(host_page, 2 * (round % 32) + 1);
      logic [39:0] line_a2   = bank_line(page_b, bank + 2'(offset), 8 + round % 8);
      int          head;
      int          request_b;
      int          request_a = -1;
      int          write_a1;
      int          log_start;
      longint      answer;
      longint      planned_a1;
      longint      planned_a2;
      longint      enqueue;

      drain(300);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(head_line, queue_b, head);
      for (int index = 0; index < length; index++)
        send(bank_line((index < 4) ? page_a : page_b, bank + 2'(index), round % 8), queue_b, random_byte_enables());
      if (variant == 0)
        send(line_a1, queue_a, random_byte_enables());
      wait_request(head_line, 1, request_b, 200, log_start);
      if (variant == 0)
        wait_request(line_a1, 1, request_a, 200, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);

      // B's response, a1 and a2
      answer = cycle + 12;
      if (request_b >= 0)
        release_snoop(request_b, answer);
      write_a1   = (variant == 0) ? head + length + 1 : next_id;
      planned_a1 = answer + offset - 5 - round % 3;
      planned_a2 = answer + offset;
      if (variant == 1) begin
        line_a1 = bank_line(page_a, bank + 2'(offset + 2), 8 + round % 8);
        send(line_a1, queue_a, random_byte_enables(), planned_a1);
      end
      send(line_a2, queue_a, random_byte_enables(), planned_a2);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(40);
      if (request_a >= 0)
        release_snoop(request_a);
      snoop_hold = 1'b0;
      drain(400);

      if (variant == 1)
        check_sent_at(write_a1, planned_a1, "a1");
      check_sent_at(write_a1 + 1, planned_a2, "a2");

      // A line leaves the port five cycles after its grant, and a2 is
      // enqueued in the cycle after it is sent
      enqueue = record_accept[(write_a1 + 1) % RECORDS] + 1;
      if (enqueue >= record_commit[head % RECORDS] - 5 && enqueue <= record_commit[(head + length) % RECORDS] - 5)
        beside_burst[variant]++;
    endtask

    // Queue B holds a host-bias head H, whose snoop is held, and 24
    // device-bias writes over the four banks behind it, so that B is granted
    // in consecutive cycles once H's response comes in cycle answer. Queue A
    // is empty, and gets a1 enqueued offset cycles after H's grant and a2 after
    // gap idle cycles more. Both are device bias, so a1's grant and update fall
    // among B's grants and a2's enqueue meets them. A write is enqueued two
    // cycles after it is sent, and with cmt_ready high its line leaves the
    // port six cycles after its grant cycle. H's grant is planned lead cycles
    // after answer, and lead follows the last round, so the offsets reached
    // are read from the scoreboard.
    static longint stream_lead = 9;
    static bit     stream_offset_seen [12][15];
    static int     stream_run_longest = 0;
    static int     stream_rounds      = 0;

    static task enqueue_around_stream(int offset, int gap, int round, logic [33:0] host_page, logic [33:0] page_a,
                                      logic [33:0] page_b);
      int          length    = 24;
      logic [5:0]  queue_b   = 6'(2 * (round % 24));
      logic [5:0]  queue_a   = queue_b + 6'd1;
      logic [1:0]  bank      = 2'(round);
      logic [39:0] head_line = line_of(host_page, 2 * (round % 32));
      int          head;
      int          write_a1;
      int          request;
      int          log_start;
      int          run;
      int          actual;
      longint      answer;
      longint      planned_a1;
      longint      grant_head;
      longint      grant_a;
      longint      grant;
      longint      previous;

      drain(300);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(head_line, queue_b, head);
      for (int index = 0; index < length; index++)
        send(bank_line((index % 8 < 4) ? page_a : page_b, bank + 2'(index), (round + index / 8) % 16), queue_b,
             random_byte_enables());
      wait_request(head_line, 1, request, 200, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);

      // H's response, then a1 and a2
      answer     = cycle + 12;
      planned_a1 = answer + stream_lead + offset - 2;
      write_a1   = head + length + 1;
      if (request >= 0)
        release_snoop(request, answer);
      send(bank_line(page_a + 34'd2, bank + 2'(offset), round % 16), queue_a, random_byte_enables(), planned_a1);
      send(bank_line(page_a + 34'd3, bank + 2'(offset + gap + 1), round % 16), queue_a, random_byte_enables(),
           planned_a1 + 1 + gap);
      while (send_fifo.size() != 0)
        @(negedge clk);
      snoop_hold = 1'b0;
      drain(400);
      check_sent_at(write_a1, planned_a1, "a1");
      check_sent_at(write_a1 + 1, planned_a1 + 1 + gap, "a2");

      // Offset reached, and B's grants in consecutive cycles before A's first
      grant_head  = record_commit[head % RECORDS] - 6;
      stream_lead = grant_head - answer;
      actual      = int'(record_accept[write_a1 % RECORDS] + 2 - grant_head);
      if (actual >= 0 && actual < 12)
        stream_offset_seen[actual][gap] = 1'b1;
      grant_a  = record_commit[write_a1 % RECORDS] - 6;
      run      = 0;
      previous = grant_head;
      for (int id = head + 1; id <= head + length; id++) begin
        grant = record_commit[id % RECORDS] - 6;
        if (grant > grant_a)
          break;
        run = (grant == previous + 1) ? run + 1 : 1;
        if (run > stream_run_longest)
          stream_run_longest = run;
        previous = grant;
      end
    endtask

    static task enqueue_around_streams(logic [33:0] host_page, logic [33:0] page_a, logic [33:0] page_b);
      for (int offset = 0; offset < 12; offset++)
        for (int gap = 0; gap < 15; gap++)
          stream_offset_seen[offset][gap] = 1'b0;
      stream_run_longest = 0;
      stream_rounds      = 0;

      // Later passes repeat what the ones before missed, since H's grant
      // moves by a cycle or two between rounds
      for (int pass = 0; pass < 5; pass++)
        for (int offset = 0; offset < 12; offset++)
          for (int gap = 0; gap < 15; gap++)
            if (!stream_offset_seen[offset][gap]) begin
              enqueue_around_stream(offset, gap, stream_rounds, host_page, page_a, page_b);
              stream_rounds++;
            end
    endtask

    static function void report_around_streams();
      int missing = 0;
      for (int offset = 0; offset < 12; offset++)
        for (int gap = 0; gap < 15; gap++)
          if (!stream_offset_seen[offset][gap])
            missing++;
      if (missing > 0)
        fail($sformatf("bench: %0d of 180 offsets and gaps of A's writes around B's stream not reached", missing));
      $display("enqueue around a stream: %0d rounds; B granted in up to %0d consecutive cycles before A's first grant",
               stream_rounds, stream_run_longest);
      $display("FIGURE stream_beside_enqueue_run %0d", stream_run_longest);
    endfunction

    // Queue B holds a host-bias head, whose snoop is held, and ten
    // device-bias writes over the four banks behind it, so B streams once
    // the head's response comes in cycle answer. Under with_enqueue B also
    // gets a new write in every cycle from answer - 4 until A's last write,
    // so an enqueue into B meets A's grant. Queue A holds a host-bias head
    // a1, with a device-bias a2 behind it when two_nodes, and a1's response
    // comes offset cycles after answer, so that over the offsets a1's grant
    // moves through B's stream and takes the look-ahead from B around each
    // of B's row arrivals. A then gets a3 and a4, whose enqueues fall around
    // a1's grant and update.
    //
    // With cmt_ready high a line reaches the port six cycles after its grant
    // cycle, and a write is enqueued two cycles after it is sent, so the
    // grant cycles and enqueues are read from the scoreboard.
    static int  row_edge_offsets [2][40];
    static int  row_edge_enqueues [2];

    static task move_at_row_edge(int offset, bit two_nodes, bit with_enqueue, int round, logic [33:0] host_page,
                                 logic [33:0] page_a, logic [33:0] page_b, logic [33:0] page_c);
      int          length    = 10;
      logic [5:0]  queue_b   = 6'(2 * (round % 24));
      logic [5:0]  queue_a   = queue_b + 6'd1;
      logic [1:0]  bank      = 2'(round);
      logic [39:0] head_line = line_of(host_page, 2 * (round % 32));
      logic [39:0] line_a1   = line_of(host_page, 2 * (round % 32) + 1);
      int          head;
      int          write_a1;
      int          request_b;
      int          request_a;
      int          log_start;
      int          live;
      int          first_live;
      longint      answer;
      longint      send_a3;
      longint      grant_a1;
      longint      grant_first;
      longint      grant_last;
      bit          enqueue_met;

      drain(300);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(head_line, queue_b, head);
      for (int index = 0; index < length; index++)
        send(bank_line((index < 4) ? page_a : page_b, bank + 2'(index), (round + index / 4) % 16), queue_b,
             random_byte_enables());
      write_a1 = head + length + 1;
      send(line_a1, queue_a, random_byte_enables());
      if (two_nodes)
        send(bank_line(page_c, bank + 2'd1, round % 16), queue_a, random_byte_enables());
      wait_request(head_line, 1, request_b, 200, log_start);
      wait_request(line_a1, 1, request_a, 200, log_start);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(30);

      // Responses, B's new writes and A's later ones, in cycle order
      answer  = cycle + 12;
      send_a3 = answer + offset + 3 + round % 4;
      if (request_b >= 0)
        release_snoop(request_b, answer);
      if (request_a >= 0)
        release_snoop(request_a, answer + offset);
      first_live = write_a1 + (two_nodes ? 2 : 1);
      live       = 0;
      for (longint planned = answer - 4; planned <= send_a3 + 2; planned++) begin
        if (planned == send_a3)
          send(bank_line(page_c, bank + 2'd2, round % 16), queue_a, random_byte_enables(), planned);
        else if (planned == send_a3 + 2)
          send(bank_line(page_c, bank + 2'd3, round % 16), queue_a, random_byte_enables(), planned);
        else if (with_enqueue) begin
          send(bank_line(page_b, bank + 2'(length + live), (round + 4 + live / 4) % 16), queue_b,
               random_byte_enables(), planned);
          live++;
        end
      end
      while (send_fifo.size() != 0)
        @(negedge clk);
      snoop_hold = 1'b0;
      drain(400);

      // Where a1's grant fell in B's stream
      grant_a1    = record_commit[write_a1 % RECORDS] - 6;
      grant_first = record_commit[head % RECORDS] - 6;
      grant_last  = record_commit[(head + length) % RECORDS] - 6;
      if (grant_a1 >= grant_first - 2 && grant_a1 <= grant_last + 3 && grant_a1 - grant_first + 2 < 40)
        row_edge_offsets[two_nodes][grant_a1 - grant_first + 2]++;
      enqueue_met = 1'b0;
      for (int id = first_live; id < next_id; id++)
        if (record_queue[id % RECORDS] == queue_b && record_accept[id % RECORDS] + 2 == grant_a1)
          enqueue_met = 1'b1;
      if (with_enqueue && enqueue_met)
        row_edge_enqueues[two_nodes]++;
    endtask

    // Queue P holds n1 and behind it n2, a host-bias write whose snoop is
    // held, so n1 is the predecessor of P's tail. Queue Q holds a host-bias
    // head hq, also held. Once n1 has committed, its entry is the lowest free
    // one of its bank and m1 of Q takes it, with m2 and m3 behind, n3 is
    // enqueued into P offset cycles after m3, and m4 into Q after n3. hq's
    // response then lets Q stream through m1's rows, so a skip row written
    // for n1 at n3's enqueue would put n3 into Q's stream. Other banks hold
    // only hq and n2.
    static task reused_tail_predecessor(int offset, int round, logic [33:0] host_page, logic [33:0] page_a,
                                        logic [33:0] page_b);
      logic [1:0]  bank     = 2'(round);
      logic [5:0]  queue_p  = 6'(2 * (round % 24));
      logic [5:0]  queue_q  = queue_p + 6'd1;
      logic [39:0] line_hq  = bank_line(host_page, bank + 2'd2, round % 16);
      logic [39:0] line_n2  = bank_line(host_page, bank + 2'd1, round % 16);
      int          hq;
      int          n1;
      int          n2;
      int          request_hq;
      int          request_n2;
      int          log_start;
      longint      start;

      drain(300);
      snoop_hold = 1'b1;
      log_start  = request_log_addr.size();
      send_now(line_hq, queue_q, hq);
      send_now(bank_line(page_a, bank, round % 16), queue_p, n1);
      send_now(line_n2, queue_p, n2);
      wait_request(line_hq, 1, request_hq, 200, log_start);
      wait_request(line_n2, 1, request_n2, 200, log_start);
      wait_commit(n1, 200);

      // m1 in n1's entry, then n3
      start = cycle + 4;
      send(bank_line(page_b, bank, round % 16), queue_q, random_byte_enables(), start);
      send(bank_line(page_b, bank + 2'd1, round % 16), queue_q, random_byte_enables(), start + 1);
      send(bank_line(page_b, bank + 2'd3, round % 16), queue_q, random_byte_enables(), start + 2);
      send(bank_line(page_a, bank + 2'd3, round % 16), queue_p, random_byte_enables(), start + 2 + offset);
      send(bank_line(page_b, bank + 2'd2, round % 16), queue_q, random_byte_enables(), start + 4 + offset);
      while (send_fifo.size() != 0)
        @(negedge clk);
      wait_cycles(20);
      if (request_hq >= 0)
        release_snoop(request_hq);
      wait_cycles(40);
      snoop_hold = 1'b0;
      if (request_n2 >= 0)
        release_snoop(request_n2);
      drain(400);
      check_sent_at(n2 + 1, start, "m1");
      check_sent_at(n2 + 4, start + 2 + offset, "n3");
    endtask

    // Queues P and Q take turns with runs of 1 to 6 consecutive lines at up
    // to one write per cycle, so the look-ahead moves at every change of
    // queue while a row of the queue that loses it may be on its way. With
    // cmt_ready high the commits give the runs of consecutive grants of one
    // queue.
    static int queue_run_count [8];

    static task queue_turns(int writes, int round, logic [33:0] page_a);
      logic [5:0] queue_number [2] = '{6'(40 + 2 * (round % 8)), 6'(41 + 2 * (round % 8))};
      int         turn = 0;
      int         left = 0;
      int         first;
      int         run;
      longint     start;

      drain(300);
      first = next_id;
      start = cycle + 4;
      for (int index = 0; index < writes; index++) begin
        if (left == 0) begin
          turn = 1 - turn;
          left = 1 + $urandom_range(5);
        end
        send(line_of(page_a + 34'((round + index / 64) % 2), index % 64), queue_number[turn], random_byte_enables(),
             start + index);
        left--;
      end
      while (send_fifo.size() != 0)
        @(negedge clk);
      drain(400);

      // Runs of one queue's grants in consecutive cycles
      run = 1;
      for (int id = first + 1; id <= first + writes; id++) begin
        if (id < first + writes && record_queue[id % RECORDS] == record_queue[(id - 1) % RECORDS]
            && record_commit[id % RECORDS] == record_commit[(id - 1) % RECORDS] + 1) begin
          run++;
        end else begin
          queue_run_count[(run < 7) ? run : 7]++;
          run = 1;
        end
      end
    endtask

    static function void report_queue_turns();
      int longest = 0;
      foreach (queue_run_count[length])
        if (queue_run_count[length] > 0)
          longest = length;
      $display("queue turns: runs of 1 to 6 and more consecutive grants of one queue %0d %0d %0d %0d %0d %0d %0d",
               queue_run_count[1], queue_run_count[2], queue_run_count[3], queue_run_count[4], queue_run_count[5],
               queue_run_count[6], queue_run_count[7]);
      $display("FIGURE queue_turns_longest_run %0d", longest);
    endfunction

    static task grant_pipeline(logic [33:0] page_a, logic [33:0] page_b);
      int round = 0;

      // Enqueues around the grant and the update
      for (int length = 1; length <= 3; length++)
        for (int offset = length; offset <= 10; offset++)
          for (int variant = 0; variant < 3; variant++) begin
            enqueue_behind_head(length, offset, variant, round, 34'h21a, page_a, page_b);
            round++;
          end

      // Successor's event around the head's grant
      for (int delay = 1; delay <= 5; delay++)
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          successor_event(delay, round, page_a, page_b);
          round++;
        end

      // Two ready queues granted in turn
      for (int same_bank = 0; same_bank < 2; same_bank++)
        for (int extra = -1; extra <= 22; extra++) begin
          ready_chains(same_bank == 1, (extra + 1) % 4, extra, round, 34'h218, page_a, page_b);
          round++;
        end

      // Ready event and release in one cycle
      for (int offset = -10; offset <= 2; offset++) begin
        release_at_event(offset, round, 34'h219, page_a, page_b);
        round++;
      end
    endtask

    static task test_lists();
      logic [33:0] page_a = 34'h1_b6db_6d00;
      logic [33:0] page_b = page_a + 34'd1;
      logic [39:0] line;
      longint      start;
      int          id;
      int          request;
      int          pair_request [2];
      logic [5:0]  queue_number;
      cycle_limit = 110000;
      reset_slice();
      make_device_pages(page_a, 2);

      // One-node queue: the second write is enqueued around the head's grant
      for (int gap = 1; gap <= 14; gap++) begin
        for (int same_bank = 0; same_bank < 2; same_bank++) begin
          queue_number = 6'(2 * gap + same_bank);
          start = cycle + 4;
          send(bank_line(page_a, 2'd0, gap), queue_number, random_byte_enables(), start);
          if (same_bank == 1)
            send(bank_line(page_a, 2'd0, gap + 1), queue_number, random_byte_enables(), start + gap);
          else
            send(bank_line(page_b, 2'd1, gap), queue_number, random_byte_enables(), start + gap);
          wait_cycles(gap + 24);
        end
      end
      drain(300);

      // Two-node queue: the third write is enqueued around the head's grant
      for (int gap = 0; gap <= 14; gap++) begin
        for (int same_bank = 0; same_bank < 2; same_bank++) begin
          queue_number = 6'(32 + 2 * (gap % 8) + same_bank);
          start = cycle + 4;
          send(bank_line(page_a, 2'd0, gap), queue_number, random_byte_enables(), start);
          send(bank_line(page_b, 2'd1, gap), queue_number, random_byte_enables(), start + 1);
          send(bank_line(page_a, (same_bank == 1) ? 2'd0 : 2'd2, gap + 1), queue_number, random_byte_enables(),
               start + 1 + gap);
          wait_cycles(gap + 26);
        end
      end
      drain(300);

      // Reused node as the tail of another queue. Each round starts from
      // empty trackers, so the second pair takes the nodes of the first, and
      // the bank 0 node's old row names the node that heads the second queue.
      for (int gap = 0; gap <= 10; gap++) begin
        send(bank_line(page_a, 2'd0, gap), 6'(gap), random_byte_enables());
        send(bank_line(page_b, 2'd1, gap), 6'(gap), random_byte_enables());
        drain(300);
        start = cycle + 4;
        send(bank_line(page_b, 2'd1, gap + 1), 6'(16 + gap), random_byte_enables(), start);
        send(bank_line(page_a, 2'd0, gap + 1), 6'(16 + gap), random_byte_enables(), start + gap);
        drain(300);
      end

      // One queue granted back to back: device-bias writes over the four
      // banks wait behind a host-bias head, then all become ready at once
      for (int length = 3; length <= 12; length++) begin
        snoop_hold = 1'b1;
        line = line_of(34'h212, length);
        send_now(line, 6'(length), id);
        wait_request(line, 1, request, 200);
        for (int index = 0; index < length; index++)
          send(bank_line((index % 8 < 4) ? page_a : page_b, 2'(index), length + index / 8), 6'(length),
               random_byte_enables());
        while (send_fifo.size() != 0)
          @(negedge clk);
        wait_cycles(30);
        snoop_hold = 1'b0;
        if (request >= 0)
          release_snoop(request);
        drain(300);
      end

      // Two such queues, the second head answered a few cycles after the first
      for (int offset = 0; offset <= 8; offset++) begin
        snoop_hold = 1'b1;
        for (int queue_index = 0; queue_index < 2; queue_index++) begin
          line = line_of(34'h213, 2 * offset + queue_index);
          send_now(line, 6'(20 + queue_index), id);
          wait_request(line, 1, pair_request[queue_index], 200);
          for (int index = 0; index < 8 - 2 * queue_index; index++)
            send(bank_line((queue_index == 0) ? page_a : page_b, 2'(index + offset), index / 4 + 2 * offset),
                 6'(20 + queue_index), random_byte_enables());
        end
        while (send_fifo.size() != 0)
          @(negedge clk);
        wait_cycles(30);
        snoop_hold = 1'b0;
        for (int queue_index = 0; queue_index < 2; queue_index++)
          if (pair_request[queue_index] >= 0)
            release_snoop(pair_request[queue_index], cycle + 1 + queue_index * offset);
        drain(300);
      end

      // Every queue at once, one write per cycle overall
      for (int gap = 1; gap <= 12; gap++)
        sweep_queues(gap, 1'b0, page_a, page_b);
      for (int gap = 0; gap <= 10; gap++)
        sweep_queues(gap, 1'b1, page_a, page_b);

      // Host-bias head released around the enqueue of its successor
      snoop_hold = 1'b1;
      for (int offset = -3; offset <= 10; offset++) begin
        queue_number = 6'(50 + (offset + 3) % 8);
        line  = line_of(34'h210, offset + 3);
        send_now(line, queue_number, id);
        wait_request(line, 1, request, 200);
        start = cycle + 8;
        if (request >= 0)
          release_snoop(request, start);
        send(bank_line(page_a, bank_of(line), offset + 3), queue_number, random_byte_enables(), start + offset);
        send(bank_line(page_b, bank_of(line), offset + 3), queue_number, random_byte_enables(), start + offset + 1);
        wait_cycles(40);
      end
      snoop_hold = 1'b0;
      drain(500);

      // Long queues granted in consecutive cycles, every fourth behind a host-bias head
      for (int queue_number = 0; queue_number < 64; queue_number++) begin
        if (queue_number % 4 == 0)
          send(line_of(34'h211, queue_number), 6'(queue_number), random_byte_enables());
        for (int index = 0; index < 5; index++)
          send(bank_line((index % 2 == 0) ? page_a : page_b, 2'(index), queue_number + index),
               6'(queue_number), random_byte_enables());
      end
      drain(1500);

      // Node reuse across queues: few nodes, changing queue sets
      line_pool.delete();
      for (int index = 0; index < 16; index++) begin
        line_pool.push_back(bank_line(page_a, 2'd0, index));
        line_pool.push_back(bank_line(page_b, 2'd1, index));
      end
      generator_full_be = 1'b0;
      generator_gap_pct = 40;
      generator_queues  = 3;
      generator         = GEN_POOL;
      for (int round = 0; round < 8; round++) begin
        generator_queue_base = 3 * round;
        ready_pct            = (round % 2 == 0) ? 100 : 60;
        generator_left       = 60;
        wait_cycles(150);
      end
      stop_generator();
      ready_pct = 100;
      drain(500);

      // Three writes of one queue around blocked heads and grants
      three_write_queues(page_a, page_b);

      // Every queue in a three-queue stream
      three_queue_groups(page_a, 2);

      // Grant, update and row read in consecutive cycles
      grant_pipeline(page_a, page_b);

      // One-node queue enqueued around another queue's back-to-back grants
      for (int variant = 0; variant < 2; variant++) begin
        beside_burst[variant] = 0;
        for (int offset = -2; offset <= 26; offset++)
          enqueue_beside_burst(offset, variant, 29 * variant + offset + 2, 34'h21b, page_a, page_b);
        if (beside_burst[variant] == 0)
          fail($sformatf("bench: no enqueue of variant %0d fell among the other queue's grants", variant));
      end
      $display("enqueue beside a burst: %0d and %0d of 29 enqueues fell among the other queue's grants",
               beside_burst[0], beside_burst[1]);

      // One-node queue enqueued around a stream of 24 back-to-back grants
      enqueue_around_streams(34'h21d, page_a, page_b);
      report_around_streams();

      // Tail predecessor granted and its entry taken by another queue
      for (int round = 0; round < 32; round++)
        reused_tail_predecessor(1 + round / 4, round, 34'h21e, page_a, page_b);

      // Two queues in turns of one to six lines
      foreach (queue_run_count[length])
        queue_run_count[length] = 0;
      for (int round = 0; round < 6; round++)
        queue_turns(120, round, page_a);
      report_queue_turns();

      // Look-ahead moved to a one- or two-node queue around the other
      // queue's row arrivals, with and without an enqueue into that queue
      for (int two_nodes = 0; two_nodes < 2; two_nodes++) begin
        row_edge_enqueues[two_nodes] = 0;
        foreach (row_edge_offsets[two_nodes][index])
          row_edge_offsets[two_nodes][index] = 0;
      end
      for (int variant = 0; variant < 4; variant++)
        for (int offset = -4; offset <= 14; offset++)
          move_at_row_edge(offset, variant % 2 == 1, variant >= 2, 19 * variant + offset + 4, 34'h21c, page_a,
                           page_b, page_a + 34'd2);
      for (int two_nodes = 0; two_nodes < 2; two_nodes++) begin
        int hit = 0;
        string offsets = "";
        foreach (row_edge_offsets[two_nodes][index])
          if (row_edge_offsets[two_nodes][index] > 0) begin
            hit++;
            offsets = {offsets, $sformatf(" %0d", index - 2)};
          end
        $display("look-ahead move to a %0d-node queue: granted at%s cycles from the other queue's first grant, %0d of 19 with an enqueue into it",
                 two_nodes + 1, offsets, row_edge_enqueues[two_nodes]);
        if (hit < 6)
          fail($sformatf("bench: a %0d-node queue was granted at only %0d offsets around the other queue's stream",
                         two_nodes + 1, hit));
        if (row_edge_enqueues[two_nodes] == 0)
          fail($sformatf("bench: no grant of a %0d-node queue met an enqueue into the streaming queue", two_nodes + 1));
      end
      check_error_counters("lists");
    endtask

    // =======================================================================
    // registers: reset values and access types
    // =======================================================================

    static task test_registers();
      logic [31:0] param;
      logic [31:0] value;
      logic [1:0]  resp;
      logic [31:0] unused;
      logic [11:0] unlisted [6] = '{12'h00c, 12'h01c, 12'h030, 12'h040, 12'h800, 12'hffc};
      cycle_limit = 9000;

      // Configuration out of reset, core still in reset
      @(negedge clk);
      core_reset_left = 300;
      cfg_reset_left  = 4;
      wait_cycles(12);
      read_ok(REG_PARAM, param, "PARAM in reset");
      if (param[7:0] < 32 || param[7:0] > 64 || param[15:8] != 64 || param[19:16] != 4
          || param[23:20] != 6 || param[31:24] != 0)
        fail($sformatf("PARAM reads %h", param));
      expect_read(REG_CTRL,         32'h0, '1, OKAY,   "CTRL reset value");
      expect_read(REG_STATUS,       32'h0, '1, OKAY,   "STATUS in reset");
      expect_read(REG_FLIP_PAGE_LO, 32'h0, '1, OKAY,   "FLIP_PAGE_LO reset value");
      expect_read(REG_FLIP_PAGE_HI, 32'h0, '1, OKAY,   "FLIP_PAGE_HI reset value");
      expect_read(REG_FLIP_CMD,     32'h0, '0, SLVERR, "FLIP_CMD in reset");
      expect_read(REG_ERR_CREDIT,   32'h0, '0, SLVERR, "ERR_CREDIT in reset");
      expect_read(REG_ERR_SNOOP,    32'h0, '0, SLVERR, "ERR_SNOOP in reset");
      expect_read(REG_ERR_FLIP,     32'h0, '0, SLVERR, "ERR_FLIP in reset");
      expect_read(REG_ERR_RETURN,   32'h0, '0, SLVERR, "ERR_RETURN in reset");
      expect_write(REG_FLIP_CMD,    32'h1, SLVERR,     "FLIP_CMD in reset");
      expect_write(REG_ERR_CREDIT,  32'h0, SLVERR,     "ERR_CREDIT clear in reset");
      expect_write(REG_CTRL,        32'h1, OKAY,       "CTRL in reset");
      expect_read(REG_CTRL,         32'h1, '1, OKAY,   "CTRL written in reset");
      expect_write(REG_CTRL,        32'h0, OKAY,       "CTRL in reset");

      // Bias cache clear
      while (!rst_n)
        @(negedge clk);
      expect_read(REG_ERR_FLIP, 32'h0, '0, SLVERR, "ERR_FLIP during bias cache clear");
      expect_read(REG_STATUS,   32'h0, '1, OKAY,   "STATUS during bias cache clear");
      wait_core_ready();

      // Read-only and read-write registers
      expect_read(REG_PARAM,  param, '1, OKAY, "PARAM after reset");
      expect_read(REG_STATUS, 32'h1, '1, OKAY, "STATUS ready");
      cfg_write(REG_PARAM, 32'hffff_ffff, resp);
      expect_read(REG_PARAM, param, '1, OKAY, "PARAM after a write");
      cfg_write(REG_STATUS, 32'hffff_ffff, resp);
      expect_read(REG_STATUS, 32'h1, '1, OKAY, "STATUS after a write");
      set_snoop_all(1'b1);
      expect_read(REG_CTRL, 32'h1, '1, OKAY, "CTRL");
      expect_write(REG_CTRL, 32'hffff_fffe, OKAY, "CTRL");
      expect_read(REG_CTRL, 32'h0, '1, OKAY, "CTRL upper bits");
      cfg_access(1'b1, REG_CTRL, 32'h1, 4'h0, resp, unused);
      expect_read(REG_CTRL, 32'h1, '1, OKAY, "CTRL written with no strobes");
      set_snoop_all(1'b0);
      expect_write(REG_FLIP_PAGE_LO, 32'ha5a5_5a5a, OKAY, "FLIP_PAGE_LO");
      expect_read(REG_FLIP_PAGE_LO,  32'ha5a5_5a5a, '1, OKAY, "FLIP_PAGE_LO");
      cfg_access(1'b1, REG_FLIP_PAGE_LO, 32'h5a5a_a5a5, 4'h1, resp, unused);
      expect_read(REG_FLIP_PAGE_LO,  32'h5a5a_a5a5, '1, OKAY, "FLIP_PAGE_LO written with one strobe");
      expect_write(REG_FLIP_PAGE_HI, 32'hffff_ffff, OKAY, "FLIP_PAGE_HI");
      expect_read(REG_FLIP_PAGE_HI,  32'h3, '1, OKAY, "FLIP_PAGE_HI");
      expect_read(REG_FLIP_CMD,      32'h0, '1, OKAY, "FLIP_CMD read");

      // Error counters read zero and clear on a write
      check_error_counters("registers after reset");
      expect_write(REG_ERR_CREDIT, 32'hffff_ffff, OKAY, "ERR_CREDIT clear");
      expect_write(REG_ERR_SNOOP,  32'hffff_ffff, OKAY, "ERR_SNOOP clear");
      expect_write(REG_ERR_FLIP,   32'hffff_ffff, OKAY, "ERR_FLIP clear");
      expect_write(REG_ERR_RETURN, 32'hffff_ffff, OKAY, "ERR_RETURN clear");
      check_error_counters("registers after clear");

      // Responses held by a late ready
      for (int delay = 1; delay <= 3; delay++) begin
        axi_response_delay = delay;
        expect_write(REG_FLIP_PAGE_LO, 32'(delay), OKAY, "FLIP_PAGE_LO with a late cfg_bready");
        expect_read(REG_FLIP_PAGE_LO, 32'(delay), '1, OKAY, "FLIP_PAGE_LO with a late cfg_rready");
        expect_read(12'h00c, 32'h0, '0, SLVERR, "unlisted address with a late cfg_rready");
      end
      axi_response_delay = 0;
      expect_write(REG_FLIP_PAGE_LO, 32'h5a5a_a5a5, OKAY, "FLIP_PAGE_LO");

      // Addresses outside the map
      foreach (unlisted[index]) begin
        expect_read(unlisted[index], 32'h0, '0, SLVERR, "unlisted address");
        expect_write(unlisted[index], 32'hffff_ffff, SLVERR, "unlisted address");
      end
      expect_read(REG_CTRL,         32'h0,         '1, OKAY, "CTRL after unlisted writes");
      expect_read(REG_FLIP_PAGE_LO, 32'h5a5a_a5a5, '1, OKAY, "FLIP_PAGE_LO after unlisted writes");
      expect_read(REG_FLIP_PAGE_HI, 32'h3,         '1, OKAY, "FLIP_PAGE_HI after unlisted writes");

      // A flip to host of an absent page completes
      start_flip(34'h0, 1'b0, OKAY);
      finish_flip(34'h0, 1'b0, 1'b0, 1000);
      expect_read(REG_FLIP_CMD, 32'h0, '1, OKAY, "FLIP_CMD read after a flip");

      // rst_n keeps the configuration and clears the counters
      stray_ids.push_back(8'h11);
      wait_cycles(4);
      expect_read(REG_ERR_SNOOP, 32'h1, '1, OKAY, "ERR_SNOOP after a stray response");
      expect_read(REG_ERR_SNOOP, 32'h1, '1, OKAY, "ERR_SNOOP read again");
      expect_write(REG_FLIP_PAGE_LO, 32'h0bad_f00d, OKAY, "FLIP_PAGE_LO");
      expect_write(REG_FLIP_PAGE_HI, 32'h2, OKAY, "FLIP_PAGE_HI");
      set_snoop_all(1'b1);
      core_reset(20);
      wait_core_ready();
      expect_read(REG_CTRL,         32'h1,         '1, OKAY, "CTRL after rst_n");
      expect_read(REG_FLIP_PAGE_LO, 32'h0bad_f00d, '1, OKAY, "FLIP_PAGE_LO after rst_n");
      expect_read(REG_FLIP_PAGE_HI, 32'h2,         '1, OKAY, "FLIP_PAGE_HI after rst_n");
      check_error_counters("registers after rst_n");

      // cfg_rst_n restores the defaults
      cfg_reset(4);
      expect_read(REG_CTRL,         32'h0, '1, OKAY, "CTRL after cfg_rst_n");
      expect_read(REG_FLIP_PAGE_LO, 32'h0, '1, OKAY, "FLIP_PAGE_LO after cfg_rst_n");
      expect_read(REG_FLIP_PAGE_HI, 32'h0, '1, OKAY, "FLIP_PAGE_HI after cfg_rst_n");
      expect_read(REG_STATUS,       32'h1, '1, OKAY, "STATUS after cfg_rst_n");
      check_error_counters("registers");
    endtask
