// ---------------------------------------------------------------------------
// iwt_top.sv : write-ordering slice, top level
// ---------------------------------------------------------------------------

module iwt_top
  import iwt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // D2H request and data
  input  logic                 d2h_valid,
  input  logic [45:6]          d2h_addr,
  input  logic [BE_W-1:0]      d2h_be,
  input  logic [DATA_W-1:0]    d2h_data,
  input  logic [QUEUE_W-1:0]   d2h_queue,
  input  logic [TAG_W-1:0]     d2h_tag,
  output logic                 d2h_credit,

  // Commit
  output logic                 cmt_valid,
  output logic [45:6]          cmt_addr,
  output logic [BE_W-1:0]      cmt_be,
  output logic [DATA_W-1:0]    cmt_data,
  output logic [QUEUE_W-1:0]   cmt_queue,
  output logic [TAG_W-1:0]     cmt_tag,
  input  logic                 cmt_ready,

  // Snoop
  output logic                 snp_req_valid,
  output logic [45:6]          snp_req_addr,
  output logic [NODE_W-1:0]    snp_req_id,
  input  logic                 snp_req_credit,
  input  logic                 snp_rsp_valid,
  input  logic [NODE_W-1:0]    snp_rsp_id,

  // AXI4-Lite configuration, on cfg_clk
  input  logic                 cfg_rst_n,
  input  logic                 cfg_phase,
  input  logic                 cfg_awvalid,
  output logic                 cfg_awready,
  input  logic [11:0]          cfg_awaddr,
  input  logic                 cfg_wvalid,
  output logic                 cfg_wready,
  input  logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_wstrb,
  output logic                 cfg_bvalid,
  input  logic                 cfg_bready,
  output logic [1:0]           cfg_bresp,
  input  logic                 cfg_arvalid,
  output logic                 cfg_arready,
  input  logic [11:0]          cfg_araddr,
  output logic                 cfg_rvalid,
  input  logic                 cfg_rready,
  output logic [31:0]          cfg_rdata,
  output logic [1:0]           cfg_rresp,

  // Scan
  input  logic                 scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                           top_rst_n;
  logic                           ingress_rst_n;
  logic                           order_event_rst_n;
  logic                           order_grant_rst_n;
  logic                           order_queue_rst_n;
  logic                           commit_rst_n;
  logic                           snoop_rst_n;
  logic                           flip_rst_n;
  logic                           counters_rst_n;
  logic [BANKS-1:0]               bank_rst_n;
  logic                           cfg_clk;

  // Bank outputs
  logic [BANKS-1:0]               bank_ing_ready;
  logic [BANKS-1:0]               bank_ready_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_ready_entry;
  logic [BANKS-1:0]               bank_ret_valid;
  logic [BANKS-1:0][NODE_W-1:0]   bank_ret_node;
  logic [BANKS-1:0][ADDR_W-1:0]   bank_ret_addr;
  logic [BANKS-1:0][BE_W-1:0]     bank_ret_be;
  logic [BANKS-1:0][DATA_W-1:0]   bank_ret_data;
  logic [BANKS-1:0][QUEUE_W-1:0]  bank_ret_queue;
  logic [BANKS-1:0][TAG_W-1:0]    bank_ret_tag;
  logic [BANKS-1:0]               bank_snp_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_snp_entry;
  logic [BANKS-1:0][ADDR_W-1:0]   bank_snp_addr;
  logic [BANKS-1:0]               bank_flp_done;
  logic [BANKS-1:0]               bank_flp_refused;
  logic [BANKS-1:0]               bank_stray_snoop;
  logic [BANKS-1:0][SCAN_CHAINS-1:0] bank_scan_out;

  // Bank outputs registered at the top
  logic [BANKS-1:0]               ing_ready_r;
  logic [BANKS-1:0]               flp_done_r;
  logic [BANKS-1:0]               flp_refused_r;
  logic [BANKS-1:0]               stray_snoop_r;
  logic                           arb_stray;
  logic                           arb_stray_r;
  logic                           core_ready;

  // Ingress
  logic [BANKS-1:0]               ing_valid;
  logic [ENTRY_W-1:0]             ing_entry;
  logic [45:6]                    ing_addr;
  logic [BE_W-1:0]                ing_be;
  logic [DATA_W-1:0]              ing_data;
  logic [QUEUE_W-1:0]             ing_queue;
  logic [TAG_W-1:0]               ing_tag;
  logic                           enq_valid;
  logic [NODE_W-1:0]              enq_node;
  logic [QUEUE_W-1:0]             enq_queue;
  logic [QUEUE_W-1:0]             enq_queue_next;
  logic                           err_no_credit;

  // Order unit
  logic [BANKS-1:0]               ord_grant_valid;
  logic [ENTRY_W-1:0]             ord_grant_entry;
  logic [BANKS-1:0]               ord_release_valid;
  logic [ENTRY_W-1:0]             ord_release_entry;
  logic                           grant_valid;
  logic [NODE_W-1:0]              grant_node;
  logic [3:0]                     lines_in_flight;

  // Commit unit
  logic                           free_valid;
  logic [NODE_W-1:0]              free_node;
  logic                           pop_valid;
  logic                           err_return;

  // Snoop arbiter
  logic [BANKS-1:0]               snp_credit_to_bank;
  logic [BANKS-1:0]               snp_rsp_to_bank;
  logic [ENTRY_W-1:0]             snp_rsp_entry;

  // Flip sequencer
  logic                           ingress_stop;
  logic                           flp_valid;
  logic [PAGE_W-1:0]              flp_page;
  logic                           flp_device;
  logic                           flip_broadcast;
  logic                           flip_busy;
  logic                           flip_refused;
  logic                           flip_complete;
  logic                           err_flip_refused;

  // Configuration and counters
  logic                           ctrl_snoop_all;
  (* keep *) logic [BANKS-1:0]    bank_snoop_all;
  logic                           flip_req;
  logic [PAGE_W-1:0]              flip_page;
  logic                           flip_device;
  logic [3:0]                     clear_req;
  logic [ERR_COUNT_W-1:0]         count_credit;
  logic [ERR_COUNT_W-1:0]         count_snoop;
  logic [ERR_COUNT_W-1:0]         count_flip;
  logic [ERR_COUNT_W-1:0]         count_return;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  iwt_reset_tree u_reset_tree (
    .clk               (clk),
    .rst_n             (rst_n),
    .top_rst_n         (top_rst_n),
    .ingress_rst_n     (ingress_rst_n),
    .order_event_rst_n (order_event_rst_n),
    .order_grant_rst_n (order_grant_rst_n),
    .order_queue_rst_n (order_queue_rst_n),
    .commit_rst_n      (commit_rst_n),
    .snoop_rst_n       (snoop_rst_n),
    .flip_rst_n        (flip_rst_n),
    .counters_rst_n    (counters_rst_n),
    .bank_rst_n        (bank_rst_n)
  );

  iwt_clock_divider u_clock_divider (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk)
  );

  // ==========================================================================
  // Bank status registers
  // ==========================================================================

  // The snoop-all bit crosses from the configuration block at the south end
  // of the channel to every bank, so it takes one register on the way. It
  // changes only by a register write, so the extra cycle is harmless.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      bank_snoop_all <= '0;
    end
    else begin
      bank_snoop_all <= {BANKS{ctrl_snoop_all}};
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      ing_ready_r   <= '0;
      flp_done_r    <= '0;
      flp_refused_r <= '0;
      stray_snoop_r <= '0;
      arb_stray_r   <= 1'b0;
    end
    else begin
      ing_ready_r   <= bank_ing_ready;
      flp_done_r    <= bank_flp_done;
      flp_refused_r <= bank_flp_refused;
      stray_snoop_r <= bank_stray_snoop;
      arb_stray_r   <= arb_stray;
    end
  end

  assign core_ready = &ing_ready_r;

  // ==========================================================================
  // Ingress, order and commit
  // ==========================================================================

  iwt_ingress u_ingress (
    .clk            (clk),
    .core_rst_n     (ingress_rst_n),
    .scan_en        (scan_en),
    .d2h_valid      (d2h_valid),
    .d2h_addr       (d2h_addr),
    .d2h_be         (d2h_be),
    .d2h_data       (d2h_data),
    .d2h_queue      (d2h_queue),
    .d2h_tag        (d2h_tag),
    .d2h_credit     (d2h_credit),
    .core_ready     (core_ready),
    .ingress_stop   (ingress_stop),
    .free_valid     (free_valid),
    .free_node      (free_node),
    .ing_valid      (ing_valid),
    .ing_entry      (ing_entry),
    .ing_addr       (ing_addr),
    .ing_be         (ing_be),
    .ing_data       (ing_data),
    .ing_queue      (ing_queue),
    .ing_tag        (ing_tag),
    .enq_valid      (enq_valid),
    .enq_node       (enq_node),
    .enq_queue      (enq_queue),
    .enq_queue_next (enq_queue_next),
    .err_no_credit  (err_no_credit)
  );

  iwt_order u_order (
    .clk               (clk),
    .event_rst_n       (order_event_rst_n),
    .grant_rst_n       (order_grant_rst_n),
    .queue_rst_n       (order_queue_rst_n),
    .enq_valid         (enq_valid),
    .enq_node          (enq_node),
    .enq_queue         (enq_queue),
    .enq_queue_next    (enq_queue_next),
    .alloc_valid       (ing_valid),
    .ready_valid       (bank_ready_valid),
    .ready_entry       (bank_ready_entry),
    .ord_grant_valid   (ord_grant_valid),
    .ord_grant_entry   (ord_grant_entry),
    .ord_release_valid (ord_release_valid),
    .ord_release_entry (ord_release_entry),
    .grant_valid       (grant_valid),
    .grant_node        (grant_node),
    .pop_valid         (pop_valid),
    .flip_broadcast    (flip_broadcast),
    .bank_done         (flp_done_r),
    .lines_in_flight   (lines_in_flight)
  );

  iwt_commit u_commit (
    .clk         (clk),
    .core_rst_n  (commit_rst_n),
    .scan_en     (scan_en),
    .grant_valid (grant_valid),
    .grant_node  (grant_node),
    .ret_valid   (bank_ret_valid),
    .ret_node    (bank_ret_node),
    .ret_addr    (bank_ret_addr),
    .ret_be      (bank_ret_be),
    .ret_data    (bank_ret_data),
    .ret_queue   (bank_ret_queue),
    .ret_tag     (bank_ret_tag),
    .cmt_valid   (cmt_valid),
    .cmt_addr    (cmt_addr),
    .cmt_be      (cmt_be),
    .cmt_data    (cmt_data),
    .cmt_queue   (cmt_queue),
    .cmt_tag     (cmt_tag),
    .cmt_ready   (cmt_ready),
    .free_valid  (free_valid),
    .free_node   (free_node),
    .pop_valid   (pop_valid),
    .err_return  (err_return)
  );

  // ==========================================================================
  // Snoop, flip, counters and configuration
  // ==========================================================================

  iwt_snoop_arb u_snoop_arb (
    .clk             (clk),
    .core_rst_n      (snoop_rst_n),
    .bank_req_valid  (bank_snp_valid),
    .bank_req_entry0 (bank_snp_entry[0]),
    .bank_req_entry1 (bank_snp_entry[1]),
    .bank_req_entry2 (bank_snp_entry[2]),
    .bank_req_entry3 (bank_snp_entry[3]),
    .bank_req_addr0  (bank_snp_addr[0]),
    .bank_req_addr1  (bank_snp_addr[1]),
    .bank_req_addr2  (bank_snp_addr[2]),
    .bank_req_addr3  (bank_snp_addr[3]),
    .bank_req_credit (snp_credit_to_bank),
    .bank_rsp_valid  (snp_rsp_to_bank),
    .bank_rsp_entry  (snp_rsp_entry),
    .stray_rsp       (arb_stray),
    .snp_req_valid   (snp_req_valid),
    .snp_req_addr    (snp_req_addr),
    .snp_req_id      (snp_req_id),
    .snp_req_credit  (snp_req_credit),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_id      (snp_rsp_id)
  );

  // The order unit takes the flip window from bank_done itself, so
  // flip_settled is not used at this level
  iwt_flip_seq u_flip_seq (
    .clk              (clk),
    .core_rst_n       (flip_rst_n),
    .core_ready       (core_ready),
    .flip_req         (flip_req),
    .flip_page        (flip_page),
    .flip_device      (flip_device),
    .bank_done        (flp_done_r),
    .bank_refused     (flp_refused_r),
    .lines_in_flight  (lines_in_flight),
    .commit_pop       (pop_valid),
    .ingress_stop     (ingress_stop),
    .flp_valid        (flp_valid),
    .flp_page         (flp_page),
    .flp_device       (flp_device),
    .flip_broadcast   (flip_broadcast),
    /* verilator lint_off PINCONNECTEMPTY */
    .flip_settled     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .flip_busy        (flip_busy),
    .flip_refused     (flip_refused),
    .flip_complete    (flip_complete),
    .err_flip_refused (err_flip_refused)
  );

  iwt_counters u_counters (
    .clk          (clk),
    .core_rst_n   (counters_rst_n),
    .event_credit (err_no_credit),
    .event_snoop  (|stray_snoop_r || arb_stray_r),
    .event_flip   (err_flip_refused),
    .event_return (err_return),
    .clear_req    (clear_req),
    .count_credit (count_credit),
    .count_snoop  (count_snoop),
    .count_flip   (count_flip),
    .count_return (count_return)
  );

  iwt_config u_config (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .core_ready       (core_ready),
    .flip_busy        (flip_busy),
    .flip_refused     (flip_refused),
    .flip_complete    (flip_complete),
    .err_count_credit (count_credit),
    .err_count_snoop  (count_snoop),
    .err_count_flip   (count_flip),
    .err_count_return (count_return),
    .ctrl_snoop_all   (ctrl_snoop_all),
    .flip_req         (flip_req),
    .flip_page        (flip_page),
    .flip_device      (flip_device),
    .clear_req        (clear_req)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Each scan chain passes the banks clockwise from the south-west, in the
  // order 0, 2, 3 and 1. The flow keeps these nets and stitches the top's
  // own flops between bank 1 and scan_out, so the banks' scan inputs are
  // the same in the RTL and in the netlist.
  iwt_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .ing_valid         (ing_valid[0]),
    .ing_entry         (ing_entry),
    .ing_addr          (ing_addr),
    .ing_be            (ing_be),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_tag           (ing_tag),
    .ing_ready         (bank_ing_ready[0]),
    .ord_grant_valid   (ord_grant_valid[0]),
    .ord_grant_entry   (ord_grant_entry),
    .ord_release_valid (ord_release_valid[0]),
    .ord_release_entry (ord_release_entry),
    .ord_ready_valid   (bank_ready_valid[0]),
    .ord_ready_entry   (bank_ready_entry[0]),
    .ret_valid         (bank_ret_valid[0]),
    .ret_node          (bank_ret_node[0]),
    .ret_addr          (bank_ret_addr[0]),
    .ret_be            (bank_ret_be[0]),
    .ret_data          (bank_ret_data[0]),
    .ret_queue         (bank_ret_queue[0]),
    .ret_tag           (bank_ret_tag[0]),
    .snp_req_valid     (bank_snp_valid[0]),
    .snp_req_entry     (bank_snp_entry[0]),
    .snp_req_addr      (bank_snp_addr[0]),
    .snp_req_credit    (snp_credit_to_bank[0]),
    .snp_rsp_valid     (snp_rsp_to_bank[0]),
    .snp_rsp_entry     (snp_rsp_entry),
    .flp_valid         (flp_valid),
    .flp_page          (flp_page),
    .flp_device        (flp_device),
    .flp_done          (bank_flp_done[0]),
    .flp_refused       (bank_flp_refused[0]),
    .err_stray_snoop   (bank_stray_snoop[0]),
    .cfg_bank_id       (BANK_W'(0)),
    .cfg_snoop_all     (bank_snoop_all[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (bank_scan_out[0])
  );

  iwt_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .ing_valid         (ing_valid[1]),
    .ing_entry         (ing_entry),
    .ing_addr          (ing_addr),
    .ing_be            (ing_be),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_tag           (ing_tag),
    .ing_ready         (bank_ing_ready[1]),
    .ord_grant_valid   (ord_grant_valid[1]),
    .ord_grant_entry   (ord_grant_entry),
    .ord_release_valid (ord_release_valid[1]),
    .ord_release_entry (ord_release_entry),
    .ord_ready_valid   (bank_ready_valid[1]),
    .ord_ready_entry   (bank_ready_entry[1]),
    .ret_valid         (bank_ret_valid[1]),
    .ret_node          (bank_ret_node[1]),
    .ret_addr          (bank_ret_addr[1]),
    .ret_be            (bank_ret_be[1]),
    .ret_data          (bank_ret_data[1]),
    .ret_queue         (bank_ret_queue[1]),
    .ret_tag           (bank_ret_tag[1]),
    .snp_req_valid     (bank_snp_valid[1]),
    .snp_req_entry     (bank_snp_entry[1]),
    .snp_req_addr      (bank_snp_addr[1]),
    .snp_req_credit    (snp_credit_to_bank[1]),
    .snp_rsp_valid     (snp_rsp_to_bank[1]),
    .snp_rsp_entry     (snp_rsp_entry),
    .flp_valid         (flp_valid),
    .flp_page          (flp_page),
    .flp_device        (flp_device),
    .flp_done          (bank_flp_done[1]),
    .flp_refused       (bank_flp_refused[1]),
    .err_stray_snoop   (bank_stray_snoop[1]),
    .cfg_bank_id       (BANK_W'(1)),
    .cfg_snoop_all     (bank_snoop_all[1]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[3]),
    .scan_out          (bank_scan_out[1])
  );

  iwt_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .ing_valid         (ing_valid[2]),
    .ing_entry         (ing_entry),
    .ing_addr          (ing_addr),
    .ing_be            (ing_be),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_tag           (ing_tag),
    .ing_ready         (bank_ing_ready[2]),
    .ord_grant_valid   (ord_grant_valid[2]),
    .ord_grant_entry   (ord_grant_entry),
    .ord_release_valid (ord_release_valid[2]),
    .ord_release_entry (ord_release_entry),
    .ord_ready_valid   (bank_ready_valid[2]),
    .ord_ready_entry   (bank_ready_entry[2]),
    .ret_valid         (bank_ret_valid[2]),
    .ret_node          (bank_ret_node[2]),
    .ret_addr          (bank_ret_addr[2]),
    .ret_be            (bank_ret_be[2]),
    .ret_data          (bank_ret_data[2]),
    .ret_queue         (bank_ret_queue[2]),
    .ret_tag           (bank_ret_tag[2]),
    .snp_req_valid     (bank_snp_valid[2]),
    .snp_req_entry     (bank_snp_entry[2]),
    .snp_req_addr      (bank_snp_addr[2]),
    .snp_req_credit    (snp_credit_to_bank[2]),
    .snp_rsp_valid     (snp_rsp_to_bank[2]),
    .snp_rsp_entry     (snp_rsp_entry),
    .flp_valid         (flp_valid),
    .flp_page          (flp_page),
    .flp_device        (flp_device),
    .flp_done          (bank_flp_done[2]),
    .flp_refused       (bank_flp_refused[2]),
    .err_stray_snoop   (bank_stray_snoop[2]),
    .cfg_bank_id       (BANK_W'(2)),
    .cfg_snoop_all     (bank_snoop_all[2]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[0]),
    .scan_out          (bank_scan_out[2])
  );

  iwt_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .ing_valid         (ing_valid[3]),
    .ing_entry         (ing_entry),
    .ing_addr          (ing_addr),
    .ing_be            (ing_be),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_tag           (ing_tag),
    .ing_ready         (bank_ing_ready[3]),
    .ord_grant_valid   (ord_grant_valid[3]),
    .ord_grant_entry   (ord_grant_entry),
    .ord_release_valid (ord_release_valid[3]),
    .ord_release_entry (ord_release_entry),
    .ord_ready_valid   (bank_ready_valid[3]),
    .ord_ready_entry   (bank_ready_entry[3]),
    .ret_valid         (bank_ret_valid[3]),
    .ret_node          (bank_ret_node[3]),
    .ret_addr          (bank_ret_addr[3]),
    .ret_be            (bank_ret_be[3]),
    .ret_data          (bank_ret_data[3]),
    .ret_queue         (bank_ret_queue[3]),
    .ret_tag           (bank_ret_tag[3]),
    .snp_req_valid     (bank_snp_valid[3]),
    .snp_req_entry     (bank_snp_entry[3]),
    .snp_req_addr      (bank_snp_addr[3]),
    .snp_req_credit    (snp_credit_to_bank[3]),
    .snp_rsp_valid     (snp_rsp_to_bank[3]),
    .snp_rsp_entry     (snp_rsp_entry),
    .flp_valid         (flp_valid),
    .flp_page          (flp_page),
    .flp_device        (flp_device),
    .flp_done          (bank_flp_done[3]),
    .flp_refused       (bank_flp_refused[3]),
    .err_stray_snoop   (bank_stray_snoop[3]),
    .cfg_bank_id       (BANK_W'(3)),
    .cfg_snoop_all     (bank_snoop_all[3]),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[2]),
    .scan_out          (bank_scan_out[3])
  );

  assign scan_out = bank_scan_out[1];

endmodule
