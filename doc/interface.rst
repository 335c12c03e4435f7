=======================================
Kunzite-IWT Interface Specification
=======================================

1. Overview
===========

The slice takes device-to-host writes on the D2H port, one 64-byte line per
cycle, and commits them on the commit port. A write to a host-bias page is
preceded by a snoop-invalidate on the snoop port. Bias flips, configuration
and error counters are reached over AXI4-Lite. Every port is synchronous to
``clk`` except the AXI4-Lite port, which is synchronous to ``cfg_clk``, the
clock divided by two inside the slice (section 2).

A cycle is one period of ``clk`` unless a ``cfg_clk`` cycle is named. A
signal "in cycle N" is sampled by the rising edge that ends cycle N. A
transfer takes place in a cycle in which its valid signal, and where one
exists its ready signal, are high.

2. Clocks and Resets
====================

The clock and reset pins are listed below.

============= === ===========================================================================
Pin           Dir Function
============= === ===========================================================================
``clk``       in  core clock, 900 MHz
``rst_n``     in  synchronous reset of the ``clk`` domain, active low
``cfg_phase`` in  on ``clk``; high in every second cycle; high in cycle N gives a ``cfg_clk``
                  rising edge at the end of cycle N + 1
``cfg_rst_n`` in  synchronous reset of the configuration domain (on ``cfg_clk``), active low
``scan_en``   in  scan shift enable; low in functional operation
``scan_in``   in  8 scan chain inputs
``scan_out``  out 8 scan chain outputs
============= === ===========================================================================

``cfg_clk`` rises at the ``clk`` edge that follows the edge sampling
``cfg_phase`` high, and stays high for half a ``clk`` period. The AXI4-Lite
master must use the same divided clock. The configuration clock keeps
running while either reset is asserted.

3. D2H Port
===========

3.1 Signals
-----------

The D2H port carries one write per cycle. Its signals are listed below.

=================== === ===== ===========================================================
Signal              Dir Width Function
=================== === ===== ===========================================================
``d2h_valid``       in  1     a write is present in this cycle
``d2h_addr``        in  40    line address, ``addr[45:6]``
``d2h_be``          in  64    byte enables of the line
``d2h_data``        in  512   line data, byte ``i`` in bits ``8i+7`` to ``8i``
``d2h_queue``       in  6     ordering queue
``d2h_tag``         in  12    requester tag, returned with the commit
``d2h_credit``      out 1     one credit is returned in each cycle in which it is high
=================== === ===== ===========================================================

3.2 Credits
-----------

The sender holds credits and spends one for each write. The slice has six
ingress buffer entries and returns six credits, one per cycle, after each
``rst_n``, starting once its bias caches have been cleared (about 260 cycles
after ``rst_n`` rises). After that it returns one credit for each write that
leaves its ingress buffer. A write that arrives while the sender holds no
credit, counting every credit pulse that the slice has driven before the
cycle of the write, is dropped and counted in ``ERR_CREDIT``.

The sender may drive a write in the cycle after the cycle in which it sees
``d2h_credit`` high (a credit-to-valid latency of one cycle, with the credit
registered once). A write that finds its bank with a free entry returns its
credit two cycles after its own, so the credit loop is three cycles for
such a sender, and the six credits cover a loop of up to six cycles at one
write per cycle.

3.3 Hash
--------

The bank of a write is the exclusive OR of the twenty 2-bit fields of
``d2h_addr``. Consecutive lines go to different banks. The bank is visible at
the ports only as throughput: a bank accepts at most one write every two
cycles on average, and each bank holds ``TRACKER_ENTRIES`` writes at a time.

4. Commit Port
==============

4.1 Signals
-----------

The commit port is a valid/ready interface. Its signals are listed below.

=================== === ===== ===========================================================
Signal              Dir Width Function
=================== === ===== ===========================================================
``cmt_valid``       out 1     a committed write is present
``cmt_addr``        out 40    line address
``cmt_be``          out 64    byte enables, as received
``cmt_data``        out 512   line data, as received
``cmt_queue``       out 6     ordering queue
``cmt_tag``         out 12    requester tag
``cmt_ready``       in  1     the host takes the write in a cycle with ``cmt_valid`` high
=================== === ===== ===========================================================

Once ``cmt_valid`` is high, it and the other ``cmt_`` outputs hold until the
transfer. ``cmt_ready`` may be low for any number of cycles and no write is
lost. Every write accepted on the D2H port is committed exactly once, with
its address, byte enables, data, queue and tag unchanged.

4.2 Order
---------

The order of commits follows these rules:

- Writes of one queue commit in the order in which they were accepted at the
  D2H port.
- Writes to one line commit in the order in which they were accepted, whatever
  their queues.
- Writes of different queues to different lines may commit in any order.
- A write to a page that is host bias when the write is classified, or again
  after a flip, commits only after its snoop response (section 5).

4.3 Latency and throughput
--------------------------

A device-bias write into a slice with no other traffic has ``cmt_valid`` high
13 cycles after the cycle in which its ``d2h_valid`` is high. The limit is 14
cycles. With ``cmt_ready`` high, device-bias writes to consecutive lines
spread over the 64 queues, as a DMA stream spreads them, commit at one per
cycle. Fewer queues give less, because the order unit never grants one queue
in two consecutive cycles and refills a queue's successor from a register
file (Kunzite-IWT Write-Ordering Slice: Datasheet, section 6.2). The rates
below were measured with the testbench's sequential stream; only the one
queue and 64 queue figures are printed by the testbench's own runs.

====== ==========================
Queues Writes per 1000 cycles
====== ==========================
1      442.5
3      893
4      930
8      992.5
64     1000
====== ==========================

Writes to host-bias pages are limited by the tracker
entries that wait for snoop responses: with a response 200 cycles after each
request, a slice of ``4 x TRACKER_ENTRIES`` entries sustains about
``4 x TRACKER_ENTRIES / 215`` writes per cycle, at most one.

5. Snoop Port
=============

5.1 Signals
-----------

The snoop port has a credit-based request channel and a response channel
without ready. Its signals are listed below.

=================== === ===== ===========================================================
Signal              Dir Width Function
=================== === ===== ===========================================================
``snp_req_valid``   out 1     a snoop-invalidate request is present in this cycle
``snp_req_addr``    out 40    line address to invalidate
``snp_req_id``      out 8     node number of the write that waits for the response
``snp_req_credit``  in  1     the host returns one request credit in each cycle it is high
``snp_rsp_valid``   in  1     a response is present in this cycle
``snp_rsp_id``      in  8     node number copied from the request
=================== === ===== ===========================================================

5.2 Rules
---------

The slice starts with no request credits after ``rst_n`` and counts up to
255. The host gives its initial credits as pulses after ``rst_n`` rises. A
pulse counts when ``rst_n`` is high in its cycle, from the first such cycle
on, because the credit input passes as many registers as the reset does, and
a pulse while ``rst_n`` is low is ignored. It sends a request only while it holds a credit, and every request is
a transfer in its one cycle. At most one request with a given id is
outstanding. The host answers each request exactly once, in any order and
after any delay. A response whose id is not waiting for one is dropped and
counted in ``ERR_SNOOP``. The write commits after its response.

6. Resets
=========

6.1 rst_n alone
---------------

``rst_n`` passes two registers before it reaches the logic, so the reset
takes effect at the third edge that samples it low and ends two edges after
the first edge that samples it high. It must be held low for at least four
``clk`` cycles, since the banks take their reset one edge after the top and
a shorter pulse can leave a return in flight between them. While it is in effect, every write in
the slice is discarded, no port accepts a transfer and the slice drives
``d2h_credit``, ``cmt_valid`` and ``snp_req_valid`` low from the fourth cycle
of the reset on. Writes, credits and responses that arrive are ignored.
The D2H sender and the snoop responder must reset their credit and request
state with ``rst_n``. The bias caches are cleared after ``rst_n`` rises, so
every page is host bias again, and the error counters return to zero. The
configuration registers (``CTRL``, ``FLIP_PAGE_LO``, ``FLIP_PAGE_HI``) keep
their values, and the AXI4-Lite port keeps working. A flip in progress is
abandoned.

After ``rst_n`` rises, the first D2H write is accepted against the first of
the six credits that the slice returns, in the cycle after the sender sees
that credit. The first snoop request can go out in the cycle after the
first ``snp_req_credit`` pulse that follows the reset.

6.2 cfg_rst_n alone
-------------------

While ``cfg_rst_n`` is low, the configuration registers return to their
defaults and the AXI4-Lite slave drives its ready and valid outputs low. An
access in progress is dropped, and the master must reset its own state with
it. Writes continue to flow under the default configuration. A flip already
started runs to its end in the ``clk`` domain, and its status is visible
after the reset. No new flip can start from the reset itself.

After ``cfg_rst_n`` rises, the slave raises its ready outputs at the first
``cfg_clk`` edge at which it samples ``cfg_rst_n`` high, so an access
presented in the first ``cfg_clk`` cycle after the reset is accepted one
``cfg_clk`` cycle later, and it completes normally.

7. AXI4-Lite Port
=================

7.1 Signals
-----------

The port follows AXI4-Lite with 12-bit addresses and 32-bit data, without
PROT, on ``cfg_clk``. Its signals are ``cfg_awvalid``, ``cfg_awready``,
``cfg_awaddr``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``,
``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``, ``cfg_arvalid``,
``cfg_arready``, ``cfg_araddr``, ``cfg_rvalid``, ``cfg_rready``,
``cfg_rdata`` and ``cfg_rresp``.

The slave accepts one write at a time. Its ready outputs come from
registers: ``cfg_awready`` and ``cfg_wready`` rise together at the
``cfg_clk`` edge that samples both ``cfg_awvalid`` and ``cfg_wvalid`` high
with no write response waiting and ``cfg_rst_n`` high, so the address and
data are taken one ``cfg_clk`` cycle after they are presented, and
``cfg_bvalid`` follows in the next cycle. Reads are accepted one at a time in
the same way, with ``cfg_rvalid`` and the data in the cycle after the
handshake. Byte strobes are ignored: every
write writes the whole register. Responses are OKAY (0) or SLVERR (2).

7.2 Registers
-------------

The registers are listed below. A register marked ``clk`` is held in the
core clock domain, and an access to it while the core is in reset (``rst_n``
low, or its bias caches still being cleared) gets SLVERR and has no effect.
An access to an address not listed gets SLVERR.

====== ================= ===== ====== ==============================================================
Offset Name              Acc   Domain Fields
====== ================= ===== ====== ==============================================================
0x000  ``PARAM``         RO    cfg    [7:0] tracker entries per bank, [15:8] queues (64),
                                      [19:16] banks (4), [23:20] ingress credits (6)
0x004  ``CTRL``          RW    cfg    [0] ``SNOOP_ALL``: classify every write as host bias; default 0
0x008  ``STATUS``        RO    cfg    [0] core ready, [1] flip busy, [2] last flip refused,
                                      [3] last flip complete; read without error in reset
0x010  ``FLIP_PAGE_LO``  RW    cfg    [31:0] page ``addr[43:12]``; default 0
0x014  ``FLIP_PAGE_HI``  RW    cfg    [1:0] page ``addr[45:44]``; default 0
0x018  ``FLIP_CMD``      WO    clk    write: [0] target bias, 1 device, 0 host; starts a flip of the
                                      page in ``FLIP_PAGE_LO`` and ``FLIP_PAGE_HI``; reads give 0
0x020  ``ERR_CREDIT``    RW    clk    [15:0] D2H writes dropped for want of a credit
0x024  ``ERR_SNOOP``     RW    clk    [15:0] snoop responses that matched no waiting write
0x028  ``ERR_FLIP``      RW    clk    [15:0] flips refused
0x02C  ``ERR_RETURN``    RW    clk    [15:0] lines returned with another node number than granted
====== ================= ===== ====== ==============================================================

Unused bits read as zero. An error counter saturates at 0xFFFF and is cleared
by any write to it, whatever the data, while a read leaves it unchanged.
Events in consecutive cycles are each counted, and an event in the cycle of a
clear is lost. A write to ``PARAM`` or ``STATUS`` gets OKAY and has no
effect. A refused flip shows refused set and complete clear. The
``STATUS`` bits other than [0] are zero while the core is in reset.

A write to ``FLIP_CMD`` gets SLVERR and starts nothing while the core is in
reset, while its bias caches are being cleared, or while a flip is busy.

8. Bias Flips
=============

A flip changes the bias of one 4 KB page. Software writes the page into
``FLIP_PAGE_LO`` and ``FLIP_PAGE_HI`` and the target into ``FLIP_CMD``, then
polls ``STATUS`` until the busy bit is clear.

- Each bank's bias cache holds 512 pages in 256 sets of two ways, the set
  being ``addr[19:12]``. A page not in the cache is host bias.
- A flip to device bias takes the way that holds the page, or else a free or
  host-bias way of its set. If both ways hold device-bias pages of other
  pages, the flip is refused: ``STATUS`` shows it refused with busy clear
  once every bank has answered, about 12 cycles after the command, ``ERR_FLIP``
  counts it, and nothing else changes.
- A flip to host bias removes the page from the cache.

While a flip runs, ingress is stopped for about 12 cycles, and D2H credits
are returned late by that much. Writes to the page that have not been granted
at the flip are held. A held write is released when every earlier write of
its queue has committed, and it is then classified again under the new bias:
under host bias it sends a new snoop request and commits after its response,
even if it had a response before. Writes that had been granted commit as
they were. The flip completes, and ``STATUS`` shows busy clear and complete
set, once every write granted before it has left the commit port. After
completion:

- after a flip to host bias, no write to the page commits without a snoop
  request of its own that was sent after the flip was started, and its
  response;
- after a flip to device bias, writes to the page that reach the slice
  commit without a snoop.

A flip does not change the order rules of section 4.2. A write whose snoop
request is outstanding keeps it until the response arrives, and a write
never commits while a snoop request of its own is outstanding. Software must
remove the host's cached copies of a page before it flips the page to device
bias.

9. Requests on One Resource
===========================

The outcome where requests meet on one address or resource is listed below.

======================================= =====================================================================
Case                                    Outcome
======================================= =====================================================================
same line, any queues                   commit in arrival order; a later write waits for the earlier one's
                                        grant, which takes place in order
same queue                              commit in arrival order
same page during a flip                 writes accepted after the flip see the new bias; held writes
                                        as in section 8
same node number                        a node number is reused only after its write has entered the
                                        commit buffer; its snoop id is therefore never outstanding twice
a bank's SRAM cycle                     a write and a grant read never meet; only throughput is affected
snoop credits                           at most the granted credits are used; requests wait, none is lost
four banks' snoop requests              merged round-robin; the order between banks is free
returns of four banks                   at most one per cycle, by construction of the grant
``rst_n`` in mid-traffic                all writes discarded (section 6.1)
``cfg_rst_n`` in mid-traffic            writes continue; configuration back to defaults (section 6.2)
first cycle after ``rst_n``             no credit yet; the first write is accepted against the first credit
first cycle after ``cfg_rst_n``         the access is accepted one ``cfg_clk`` cycle later
======================================= =====================================================================
