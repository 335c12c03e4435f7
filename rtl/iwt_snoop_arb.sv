// ---------------------------------------------------------------------------
// iwt_snoop_arb.sv : snoop request merge and response routing
// ---------------------------------------------------------------------------

module iwt_snoop_arb
  import iwt_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,

  // Bank requests
  input  logic [3:0]         bank_req_valid,
  input  logic [ENTRY_W-1:0] bank_req_entry0,
  input  logic [ENTRY_W-1:0] bank_req_entry1,
  input  logic [ENTRY_W-1:0] bank_req_entry2,
  input  logic [ENTRY_W-1:0] bank_req_entry3,
  input  logic [ADDR_W-1:0]  bank_req_addr0,
  input  logic [ADDR_W-1:0]  bank_req_addr1,
  input  logic [ADDR_W-1:0]  bank_req_addr2,
  input  logic [ADDR_W-1:0]  bank_req_addr3,
  output logic [3:0]         bank_req_credit,

  // Bank responses
  output logic [3:0]         bank_rsp_valid,
  output logic [ENTRY_W-1:0] bank_rsp_entry,
  output logic               stray_rsp,

  // Host snoop port
  output logic               snp_req_valid,
  output logic [45:6]        snp_req_addr,
  output logic [NODE_W-1:0]  snp_req_id,
  input  logic               snp_req_credit,
  input  logic               snp_rsp_valid,
  input  logic [NODE_W-1:0]  snp_rsp_id
);

  logic [ENTRY_W-1:0]     req_entry  [BANKS];
  logic [ADDR_W-1:0]      req_addr   [BANKS];
  logic [ENTRY_W-1:0]     slot_entry [BANKS][2];
  logic [ADDR_W-1:0]      slot_addr  [BANKS][2];
  logic [2*BANKS-1:0]     slot_valid;
  logic [BANKS-1:0]       write_slot;
  logic [BANKS-1:0]       read_slot;
  logic [BANKS-1:0]       pending;
  logic [BANK_W-1:0]      last_pick;
  logic [BANK_W-1:0]      pick;
  logic                   pick_valid;
  logic                   send;
  logic [7:0]             host_credits;
  logic                   credit_port;
  logic                   credit_in;
  logic                   rsp_valid_in;
  logic [NODE_W-1:0]      rsp_id_in;
  logic [2**NODE_W-1:0]   id_out;
  logic                   rsp_known;
  logic [2:0]             stray_delay;

  assign req_entry = '{bank_req_entry0, bank_req_entry1, bank_req_entry2, bank_req_entry3};
  assign req_addr  = '{bank_req_addr0, bank_req_addr1, bank_req_addr2, bank_req_addr3};

  // -------------------------------------------------------------------------
  // Request buffers
  // -------------------------------------------------------------------------

  // A bank sends only against one of its two credits, so a write never
  // finds both slots full and needs no check here.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_req_valid[b]) begin
        slot_entry[b][write_slot[b]] <= req_entry[b];
        slot_addr[b][write_slot[b]]  <= req_addr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_req_valid[b]) begin
          slot_valid[2*b + write_slot[b]] <= 1'b1;
          write_slot[b]                <= !write_slot[b];
        end
        if (send && pick == BANK_W'(b)) begin
          slot_valid[2*b + read_slot[b]] <= 1'b0;
          read_slot[b]                <= !read_slot[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      pending[b] = slot_valid[2*b + read_slot[b]];
  end

  // -------------------------------------------------------------------------
  // Round-robin pick
  // -------------------------------------------------------------------------

  // The bank after the last pick has the highest priority
  always_comb begin
    pick       = last_pick;
    pick_valid = 1'b0;
    for (int offset = BANKS; offset >= 1; offset--) begin
      if (pending[BANK_W'(unsigned'(int'(last_pick) + offset))]) begin
        pick       = BANK_W'(int'(last_pick) + offset);
        pick_valid = 1'b1;
      end
    end
  end

  assign send = pick_valid && host_credits != '0;

  // -------------------------------------------------------------------------
  // Host request port
  // -------------------------------------------------------------------------

  // Credits pass two registers without reset, as many as the reset tree puts
  // between rst_n and core_rst_n. A credit in the first cycle after rst_n
  // rises is then counted, and none taken while rst_n is low.
  always_ff @(posedge clk) begin
    credit_port <= snp_req_credit;
    credit_in   <= credit_port;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      host_credits    <= '0;
      last_pick       <= '0;
      snp_req_valid   <= 1'b0;
      bank_req_credit <= '0;
    end else begin
      snp_req_valid   <= send;
      bank_req_credit <= '0;

      if (send) begin
        last_pick             <= pick;
        bank_req_credit[pick] <= 1'b1;
      end

      // Credits saturate at 255
      if (credit_in && !send && host_credits != '1)
        host_credits <= host_credits + 1'b1;
      else if (send && !credit_in)
        host_credits <= host_credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    snp_req_addr <= slot_addr[pick][read_slot[pick]];
    snp_req_id   <= {pick, slot_entry[pick][read_slot[pick]]};
  end

  // -------------------------------------------------------------------------
  // Responses
  // -------------------------------------------------------------------------

  // An id is outstanding from the cycle after its request leaves the port
  // until its response is passed on. A bank marks its request outstanding
  // when it hands it over, which can be long before a host credit lets it
  // leave, so only responses to ids outstanding here reach the banks. Any
  // other response is a stray, counted with the banks' strays and with the
  // same delay as theirs.
  assign rsp_known = id_out[rsp_id_in];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      id_out <= '0;
    end else begin
      if (rsp_valid_in && rsp_known)
        id_out[rsp_id_in] <= 1'b0;
      if (snp_req_valid)
        id_out[snp_req_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_valid_in   <= 1'b0;
      bank_rsp_valid <= '0;
      stray_delay    <= '0;
    end else begin
      rsp_valid_in <= snp_rsp_valid;
      for (int b = 0; b < BANKS; b++)
        bank_rsp_valid[b] <= rsp_valid_in && rsp_known && rsp_id_in[NODE_W-1 -: BANK_W] == BANK_W'(b);
      stray_delay <= {stray_delay[1:0], rsp_valid_in && !rsp_known};
    end
  end

  assign stray_rsp = stray_delay[2];

  always_ff @(posedge clk) begin
    rsp_id_in      <= snp_rsp_id;
    bank_rsp_entry <= rsp_id_in[ENTRY_W-1:0];
  end

endmodule
