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
exists its ready signal, are high. Outputs other than a valid signal carry
no meaning in a cycle in which their valid signal is low, unless a section
states otherwise.

2. Clocks and Resets
====================

The clock, reset and test pins are listed below.

============= === ===== ===========================================================================
Pin           Dir Width Function
============= === ===== ===========================================================================
``clk``       in  1     core clock, 900 MHz; 100 MHz in scan shift
``rst_n``     in  1     synchronous reset of the ``clk`` domain, active low
``cfg_phase`` in  1     on ``clk``; high in every second cycle; high in cycle N gives a ``cfg_clk``
                        rising edge at the end of cycle N + 1
``cfg_rst_n`` in  1     synchronous reset of the configuration domain, on ``cfg_clk``, active low
``scan_en``   in  1     scan shift enable; low in functional operation, held constant in each mode
``scan_in``   in  8     scan chain inputs
``scan_out``  out 8     scan chain outputs; in functional operation they carry no meaning
============= === ===== ===========================================================================

``cfg_clk`` rises at the ``clk`` edge that follows the edge sampling
``cfg_phase`` high, and stays high for half a ``clk`` period. The AXI4-Lite
master must use the same divided clock. The configuration clock keeps
running while either reset is asserted, and in scan shift ``scan_en`` holds
it equal to ``clk``.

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
``rst_n``, once its bias caches have been cleared. The first is high in the
261st cycle after the first cycle in which ``rst_n`` is high. After that
it returns one credit for each write that leaves its ingress buffer, at most
one per cycle. A write in cycle N is accepted when the credit pulses in
cycles before N outnumber the writes accepted before N. A pulse in cycle N
itself cannot be spent in cycle N. A write that finds no credit is dropped
and counted in ``ERR_CREDIT``, and it has no other effect.

The sender may drive a write in the cycle after the cycle in which it sees
``d2h_credit`` high (a credit-to-valid latency of one cycle, with the credit
registered once). A write that finds its bank with a free entry and ingress
running returns its credit two cycles after its own, so the credit loop is
three cycles for such a sender, and the six credits cover a loop of up to
six cycles at one write per cycle. Credits are returned late while a bank
has no free entry and while a flip stops ingress (section 8).

3.3 Hash
--------

The bank of a write is the exclusive OR of the twenty 2-bit fields of
``d2h_addr``. Consecutive lines go to different banks, and all writes to one
line go to one bank. The bank is visible at the ports only as throughput:
each bank holds ``TRACKER_ENTRIES`` (64) writes from their allocation until
they enter the commit buffer, and serves at most one write every two cycles
on average.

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
transfer. ``cmt_ready`` may be low for any number of cycles, and no write is
lost. ``cmt_ready`` may be high while ``cmt_valid`` is low. Every write
accepted on the D2H port is committed exactly once, with its address, byte
enables, data, queue and tag unchanged, unless ``rst_n`` discards it
(section 6.1). Writes are never merged, so two writes to one line commit as
two transfers with their own byte enables.

4.2 Order
---------

The order of commits follows these rules:

- Writes of one queue commit in the order in which they were accepted at the
  D2H port.
- Writes to one line commit in the order in which they were accepted, whatever
  their queues.
- Writes of different queues to different lines may commit in any order.
- A write to a page that is host bias when the write is classified, or again
  after a flip, commits only after the response to its own snoop request
  (section 5).

4.3 Latency and throughput
--------------------------

A device-bias write into a slice with no other traffic has ``cmt_valid`` high
13 cycles after the cycle in which its ``d2h_valid`` is high. The limit is 14
cycles. In a stream of writes one cycle apart that starts in an idle queue,
the first write takes 13 cycles, the second at most 14 and every later one
at most 15. Section 8.4 of the datasheet gives the figures for a queue other
than the one granted last.

A write accepted when every earlier write of its queue has been committed
has ``cmt_valid`` high at most 19 cycles after the cycle of its
``d2h_valid`` beside the stream of one other queue, whose writes come one per
cycle except in this write's own cycle, on lines whose banks run 0, 1, 2, 3,
0 and so on. The stream may start in any bank, and it may leave out the bank
of the write's cycle. The bound holds while ``cmt_ready`` is high from the
stream's first write on, no flip is busy and no third queue has a write that
is not yet committed. Beside writes of further queues the wait can be longer.

With ``cmt_ready`` high, device-bias writes to consecutive lines commit at
one per cycle, in one queue as well as spread over several, because the
order unit grants one queue in consecutive cycles. The rates measured by
the sign-off bench on the current RTL are listed below. The one-queue rate
is held by the sign-off goal ``bench_single_queue_writes_per_kcycle``.

================================================ ====================== ===============================
Stream                                           Writes per 1000 cycles Run and window
================================================ ====================== ===============================
1 queue, consecutive lines                       1000                   ``test=workload``, 10,000 cycles
2, 3 or 4 queues, consecutive lines              1000 for each          ``test=workload``, 10,000 cycles
                                                                        each
1 queue, lines whose banks run 0, 1, 2, 3        1000                   ``test=workload``, 4,000 cycles
64 queues, consecutive lines                     1000                   ``test=workload``, 10,000 cycles
1 queue, random lines                            965.2                  ``test=random``, 4,000 cycles
64 queues, random lines, host-bias writes among  896.3                  ``test=random``, 3,000 cycles
them, ``cmt_ready`` high in 90% of cycles
any queues into one bank                         500                    ``test=onebank``, 3,000 cycles
1 queue into one bank, from ``cmt_ready`` rising 491.0, against 500     ``test=onebank``, 2,000 cycles;
on full entries                                                         a miss listed in
                                                                        ``signoff/pending``
================================================ ====================== ===============================

Random lines give less, because a write may wait for its same-line
predecessor or for its bank's write buffer.

Writes to host-bias pages are limited by the tracker entries that wait for
snoop responses. With a response 200 cycles after each request, a slice of
``4 x TRACKER_ENTRIES`` entries sustains about ``4 x TRACKER_ENTRIES / 215``
writes per cycle, at most one.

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
255, so the host must not hold more than 255 credits out to the slice. The
host gives its initial credits as pulses after ``rst_n`` rises. A pulse
counts when ``rst_n`` is high in its cycle, from the first such cycle on,
because the credit input passes as many registers as the reset does, and a
pulse while ``rst_n`` is low is ignored. The slice sends a request only
while it holds a credit, at most one per cycle, and every request is a
transfer in its one cycle. A credit pulse in the cycle of a send is counted.

At most one request with a given id is outstanding. The host answers each
request exactly once, in any order and after any delay. A response whose id
is not waiting for one is dropped and counted in ``ERR_SNOOP``. An id waits
for its response from the cycle after its request, and whether a response in
the request's own cycle counts as its response is free. The write commits
after its response. The requests of one bank leave lowest entry first and
the four banks take turns, so the order of requests is free.

6. Resets
=========

6.1 rst_n alone
---------------

``rst_n`` passes two registers before it reaches the logic, so the reset
takes effect at the third edge that samples it low and ends two edges after
the first edge that samples it high. It must be held low for at least four
``clk`` cycles, since the banks take their reset one edge after the top and
a shorter pulse can leave a return in flight between them. While it is in
effect, every write in the slice is discarded, no port accepts a transfer
and the slice drives ``d2h_credit``, ``cmt_valid`` and ``snp_req_valid`` low
from the fourth cycle of the reset on. A commit transfer in the first three
cycles of the reset still takes place. Writes, credits and responses that
arrive while it is in effect are ignored. The D2H sender and the snoop
responder must reset their credit and request state with ``rst_n``. The
bias caches are cleared after ``rst_n`` rises, so every page is host bias
again, and the error counters return to zero. The configuration registers
(``CTRL``, ``FLIP_PAGE_LO``, ``FLIP_PAGE_HI``) keep their values, and the
AXI4-Lite port keeps working. A flip in progress is abandoned, and the flip
status bits are cleared.

After ``rst_n`` rises, the first D2H write is accepted against the first of
the six credits that the slice returns, in the cycle after the sender sees
that credit. The first snoop request can go out in the fourth cycle after
the first ``snp_req_credit`` pulse that follows the reset.

6.2 cfg_rst_n alone
-------------------

While ``cfg_rst_n`` is low, the configuration registers return to their
defaults and the AXI4-Lite slave drives its ready and valid outputs low. An
access in progress is dropped, and the master must reset its own state with
it. Writes continue to flow under the default configuration (``SNOOP_ALL``
clear). A flip already started runs to its end in the ``clk`` domain, and
its status is visible after the reset. No flip starts from the reset
itself. The error counters keep their counts.

After ``cfg_rst_n`` rises, the slave raises its ready outputs at the first
``cfg_clk`` edge at which it samples ``cfg_rst_n`` high, so an access
presented in the first ``cfg_clk`` cycle after the reset is accepted one
``cfg_clk`` cycle later, and it completes normally.

7. AXI4-Lite Port
=================

7.1 Signals
-----------

The port follows AXI4-Lite with 12-bit addresses and 32-bit data, without
PROT, on ``cfg_clk``. Its signals are listed below.

================= === ===== ================================================================
Signal            Dir Width Function
================= === ===== ================================================================
``cfg_awvalid``   in  1     write address valid
``cfg_awready``   out 1     write address ready, high together with ``cfg_wready``
``cfg_awaddr``    in  12    write byte address
``cfg_wvalid``    in  1     write data valid
``cfg_wready``    out 1     write data ready
``cfg_wdata``     in  32    write data
``cfg_wstrb``     in  4     byte strobes, ignored
``cfg_bvalid``    out 1     write response valid
``cfg_bready``    in  1     write response ready
``cfg_bresp``     out 2     OKAY (0) or SLVERR (2)
``cfg_arvalid``   in  1     read address valid
``cfg_arready``   out 1     read address ready
``cfg_araddr``    in  12    read byte address
``cfg_rvalid``    out 1     read data valid
``cfg_rready``    in  1     read data ready
``cfg_rdata``     out 32    read data
``cfg_rresp``     out 2     OKAY (0) or SLVERR (2)
================= === ===== ================================================================

7.2 Handshakes
--------------

The slave accepts one write at a time. ``cfg_awready`` and ``cfg_wready``
come from one register and are high for one ``cfg_clk`` cycle. They rise at
an edge that samples ``cfg_awvalid`` and ``cfg_wvalid`` both high while the
ready outputs are low, ``cfg_bvalid`` is low or ``cfg_bready`` high, and
``cfg_rst_n`` is high. The address and data are therefore taken one
``cfg_clk`` cycle after they are presented, and the master must hold both
valids high until then. ``cfg_bvalid`` is high from the cycle after the
handshake until ``cfg_bready`` takes it. Reads are accepted one at a time in
the same way from ``cfg_arvalid``, with ``cfg_rvalid`` low or ``cfg_rready``
high, and ``cfg_rvalid`` and the data follow in the cycle after the
handshake. A read returns the register as it stands in its handshake cycle.
The write and read channels are independent. Byte strobes are ignored, and
every write writes the whole register.

7.3 Registers
-------------

The registers are listed below. A register of domain ``clk`` is held in the
core clock domain, and an access to it while the core is in reset (``rst_n``
in effect, or its bias caches still being cleared) gets SLVERR and has no
effect. The core is ready for an access whose handshake cycle is the 260th
after the first cycle in which ``rst_n`` is high, or a later one. An access
to an address not listed gets SLVERR.

====== ================= ===== ====== ==============================================================
Offset Name              Acc   Domain Fields
====== ================= ===== ====== ==============================================================
0x000  ``PARAM``         RO    cfg    [7:0] tracker entries per bank (64), [15:8] queues (64),
                                      [19:16] banks (4), [23:20] ingress credits (6)
0x004  ``CTRL``          RW    cfg    [0] ``SNOOP_ALL``: classify every write as host bias; default 0
0x008  ``STATUS``        RO    cfg    [0] core ready, [1] flip busy, [2] last flip refused,
                                      [3] last flip complete; read without error in reset, when
                                      it reads 0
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
Events in consecutive cycles are each counted. A dropped write shows in
``ERR_CREDIT`` from the second ``clk`` cycle after its own, a stray snoop
response shows in ``ERR_SNOOP`` from the sixth, and a refused flip shows in
``ERR_FLIP`` when ``STATUS`` shows it refused. A write to ``PARAM`` or
``STATUS`` gets OKAY and has no effect. ``STATUS`` shows busy from the
``cfg_clk`` cycle after a ``FLIP_CMD`` write is accepted. A refused flip
shows refused set and complete clear, and both bits are cleared when the
next flip starts. A write to ``FLIP_CMD`` gets SLVERR and starts nothing
while the core is in reset, while its bias caches are being cleared, or
while a flip is busy.

8. Bias Flips
=============

A flip changes the bias of one 4 KB page. Software writes the page into
``FLIP_PAGE_LO`` and ``FLIP_PAGE_HI`` and the target into ``FLIP_CMD``, then
polls ``STATUS`` until the busy bit is clear. The page is taken when the
flip starts, so a later write to ``FLIP_PAGE_LO`` or ``FLIP_PAGE_HI`` serves
the next flip.

- Each bank's bias cache holds 512 pages in 256 sets of two ways, the set
  being ``addr[19:12]``. A page not in the cache is host bias.
- A flip to device bias takes the way that holds the page, or else a free or
  host-bias way of its set. If both ways hold device-bias pages of other
  pages, the flip is refused. ``STATUS`` then shows it refused with busy
  clear from the eighth ``cfg_clk`` cycle after the command's handshake,
  ``ERR_FLIP`` counts it, and nothing else changes.
- A flip to host bias removes the page from the cache.

While a flip runs, ingress is stopped for 13 cycles, and D2H credits are
returned late by that much. Writes to the page that have not been granted
when the flip reaches the banks are held. A held write is released when every
earlier write of its queue has committed, and it is then classified again
under the new bias: under host bias it sends a new snoop request and commits
after its response, even if it had a response before. Writes that had been
granted commit as they were. The flip completes, and ``STATUS`` shows busy
clear and complete set, once every write granted before it has left the
commit port. After completion:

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

9. Requests on One Address or Resource
======================================

9.1 Writes, lines and queues
----------------------------

The outcomes where writes meet on one line, queue or entry are listed below.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
two writes to one line, any queues        commit in arrival order as two transfers, because the later write
                                          waits for the earlier one's grant
a write to the line of a write whose      the new write has no predecessor to wait for, commits after the
grant read takes the new write's SRAM     older write, and the line ends with its data
edge
two writes of one queue                   commit in arrival order
writes of different queues to different   order free
lines
an enqueue into a queue whose head or     queue order kept and no write lost
last node is being granted
the same node number twice                a node number is reused only after its write has entered the commit
                                          buffer, so its snoop id is never outstanding twice
a bank with no free entry                 writes to it wait in the ingress buffer in arrival order, the writes
                                          behind them wait too, and credits return late
========================================= =====================================================================

9.2 Bank SRAMs and write buffer
-------------------------------

The outcomes on a bank's own resources are listed below.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
a write and a grant read of a bank's      the read takes the SRAM edge and the write waits in the bank's write
line SRAMs                                buffer of two lines. No grant is lost, and every return has the same
                                          latency.
a write into a full bank write buffer     does not occur: the order unit grants no read of that bank into that
                                          edge, so the oldest waiting line is written and the new write enters
                                          behind it. Only throughput changes.
an entry freed and allocated again while  every line commits with its own data
lines wait in its bank's buffer
``rst_n`` while lines wait in a bank's    the waiting lines are discarded with every other write, and later
buffer                                    writes to the same entries return their own data
the returns of four banks                 at most one per cycle, by construction of the grant, in grant order
the commit buffer full, ``cmt_ready`` low no grant is made without a free commit slot, so no line is lost, and
                                          ingress stops when the entries are used up
========================================= =====================================================================

9.3 Snoop channel
-----------------

The outcomes on the snoop channel are listed below.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
a snoop request for a line and the        order free: a host-bias write sends its request once it is
commit of an earlier write to that line   classified, whatever its predecessors
a snoop response and the commit of its    the write's ``cmt_valid`` is high 13 cycles after the cycle of its
write                                     response at the earliest
a response that arrives as its held       the response ends the outstanding request. Released to host bias,
write is released                         the write sends a new request and commits after its response, and
                                          released to device bias it commits without one.
four banks' snoop requests                merged in turn, with the order between banks free
a credit pulse in the cycle of a send     both count
more than 255 credits held                pulses beyond 255 are lost
========================================= =====================================================================

9.4 Flips and configuration
---------------------------

The outcomes where a flip or a register access meets other requests are
listed below.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
a flip and a write to its page accepted   the write waits in the ingress buffer and is classified under the
after the edge that ends the              bias that the flip leaves
``FLIP_CMD`` handshake
a flip and a write to its page allocated  classified under the old bias, then held unless granted before the
before the stop                           flip reaches the banks (section 8)
a flip and a write of its page that was   the write commits as classified, and the flip completes after it has
granted before the broadcast              left the commit port
a flip broadcast while one queue is       the writes granted at the two edges before the broadcast commit
granted in consecutive cycles             without a new snoop, and the flip waits for them. The successor
                                          picked in the cycle before the broadcast is not granted before the
                                          last bank has answered, and held writes commit after their own snoop.
a flip and a write whose snoop is         the request stays outstanding, and the write waits for its response
outstanding                               and, if released to host bias, for a new one
a second ``FLIP_CMD`` while busy          SLVERR, nothing starts
a ``FLIP_PAGE`` write during a flip       serves the next flip
a ``CTRL`` write while writes are in      which of the writes in flight see the new ``SNOOP_ALL`` is free.
flight                                    Every write accepted in the ``clk`` cycle that ends one edge before
                                          the ``cfg_clk`` edge that stores the value, or later, uses the new
                                          value.
a read and a write of one register in     the read returns the value before the write
one ``cfg_clk`` cycle
a write to an error counter in the cycle  the counter reads zero from the second ``clk`` cycle after the edge
of an event                               that ends the write's handshake, and an event counts only if it
                                          would show later (section 7.3)
========================================= =====================================================================

9.5 Resets
----------

The outcomes of the resets in mid-traffic and of accesses at their end are
listed below.

========================================= =====================================================================
Case                                      Outcome
========================================= =====================================================================
``rst_n`` in mid-traffic                  every write discarded (section 6.1)
``rst_n`` during a flip                   the flip is abandoned, and the pages are host bias again
``cfg_rst_n`` in mid-traffic              writes continue, configuration back to defaults (section 6.2)
``cfg_rst_n`` during a flip               the flip runs to its end, and its status stays readable
first cycle after ``rst_n``               no credit yet, and the first write is accepted against the first
                                          credit
first cycle after ``cfg_rst_n``           the access is accepted one ``cfg_clk`` cycle later
========================================= =====================================================================

10. Bank Partition Ports
========================

The hardened bank ``iwt_bank`` is handed over with views of its own, and
its ports are listed below. Every input but ``scan_en`` is registered inside
the bank (``ing_valid`` also drives the enable of the input stage's clock
gate), every output comes from a register, and the top ties
``cfg_bank_id``. Their cycle rules are those of the datasheet, section 5.

========================= === ===== ========================= === =====
Signal                    Dir Width Signal                    Dir Width
========================= === ===== ========================= === =====
``clk``                   in  1     ``snp_req_valid``         out 1
``rst_n``                 in  1     ``snp_req_entry``         out 6
``ing_valid``             in  1     ``snp_req_addr``          out 40
``ing_entry``             in  6     ``snp_req_credit``        in  1
``ing_addr``              in  40    ``snp_rsp_valid``         in  1
``ing_be``                in  64    ``snp_rsp_entry``         in  6
``ing_data``              in  512   ``flp_valid``             in  1
``ing_queue``             in  6     ``flp_page``              in  34
``ing_tag``               in  12    ``flp_device``            in  1
``ing_ready``             out 1     ``flp_done``              out 1
``ord_grant_valid``       in  1     ``flp_refused``           out 1
``ord_grant_entry``       in  6     ``err_stray_snoop``       out 1
``ord_release_valid``     in  1     ``cfg_bank_id``           in  2
``ord_release_entry``     in  6     ``cfg_snoop_all``         in  1
``ord_ready_valid``       out 1     ``scan_en``               in  1
``ord_ready_entry``       out 6     ``scan_in``               in  8
``ret_valid``             out 1     ``scan_out``              out 8
``ret_node``              out 8
``ret_addr``              out 40
``ret_be``                out 64
``ret_data``              out 512
``ret_queue``             out 6
``ret_tag``               out 12
========================= === ===== ========================= === =====

Every ``ret_`` output is zero while ``ret_valid`` is low. ``ing_ready``
stays low from ``rst_n`` until the bank's bias cache sweep has ended.
