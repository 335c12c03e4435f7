===========================================
Kunzite-IWT Write-Ordering Slice: Datasheet
===========================================

1. Design
=========

Kunzite-IWT is the inbound write-ordering home slice of a multi-socket server
I/O die. One slice serves one x16 coherent accelerator port. It accepts
device-to-host writes of one 64-byte line per cycle, each with 64 byte
enables, a line address and an ordering-queue number, and commits them to the
host in the order that each queue and each line requires. Writes to
device-bias pages commit directly. Writes to host-bias pages first send a
snoop-invalidate to the host and commit after its response.

The slice is built at two levels. The top, ``iwt_top``, holds ingress, the
order unit, the commit unit, the snoop arbiter, the bias-flip sequencer, the
error counters and the configuration block. It instantiates four copies of
the hardened partition ``iwt_bank`` as ``u_bank0`` to ``u_bank3``. A bank holds
the tracker entries of the lines that hash to it, its copy of the bias cache
and its line buffer. The target is ASAP7 at 900 MHz at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation and a 4% aging derate, as
given in the Statement of Work: Kunzite-IWT Long-Life Closure, section
Targets.

The port behaviour is specified in the companion document *Kunzite-IWT
Interface Specification*. This document gives the structure, the pipeline,
the sizes and their derivation, the floorplan and the clocking.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Both clocks are rising-edge only and synchronous, so no path between them is
a clock-domain crossing. The clocks are listed below.

============= =================================== ========= =========================================
Clock         Source                              Period    Logic
============= =================================== ========= =========================================
``clk``       port ``clk``                        1.111 ns  everything except the configuration block
``cfg_clk``   clock gate in ``iwt_clock_divider`` 2.222 ns  AXI4-Lite slave, configuration registers
============= =================================== ========= =========================================

The divider gate is a kit integrated clock gate behind the ``iwt_clock_gate``
wrapper. Its enable is ``cfg_phase`` registered once on ``clk``, and its test
enable is ``scan_en``, so the gate is forced on in the shift modes. The die's
clock controller drives ``cfg_phase`` high in every second cycle, so that
every slice and the AXI4-Lite fabric see the same divided edges. ``cfg_clk``
is declared as a generated clock on the gate output with edges 1, 2 and 5 of
``clk``. The register on ``cfg_phase`` has no reset, so the configuration
clock runs while the core is in reset.

2.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain. It is registered twice at the top, in ``iwt_reset_tree``. The second
stage holds one copy of the core reset for each group of registers, so that
no single flop drives the reset across the die and each copy can be placed
among its own registers. Every copy takes the first register's output at the
same edge, so all groups enter and leave reset together. The copies are
listed below.

======================= ========================================================
Copy                    Registers it resets
======================= ========================================================
``top_rst_n``           the top's bank status registers and ``bank_snoop_all``
``ingress_rst_n``       ``u_ingress``
``order_event_rst_n``   ``u_order``: ready events, their copies and the node
                        ready bits
``order_grant_rst_n``   ``u_order``: pickers, candidates, grant, write-buffer
                        model, grants in flight and release
``order_queue_rst_n``   ``u_order``: queue registers, update bits, look-ahead
                        and link reads
``commit_rst_n``        ``u_commit``
``snoop_rst_n``         ``u_snoop_arb``
``flip_rst_n``          ``u_flip_seq``
``counters_rst_n``      ``u_counters``
======================= ========================================================

Each copy's register carries a keep attribute, because synthesis merges
equal registers and would leave one flop for all of them. The banks take
their reset one edge later, from a register on ``top_rst_n`` that drives the
four banks' ``rst_n`` pins. ``cfg_rst_n`` resets the configuration domain
alone. What each reset does alone is given in the Interface Specification,
section 6.

2.3 Modes
---------

Sign-off times four modes, listed below.

============== ============================================ ============================================================
Mode           Clocks                                       Derates
============== ============================================ ============================================================
``func``       ``clk`` 1.111 ns, ``cfg_clk`` 2.222 ns       5% early and late on cells and nets
``func_aged``  as ``func``                                  as ``func``, plus 4% late on every cell at the slow corner
                                                            and on clock-network cells at the fast corner
``shift``      ``clk`` 10 ns, ``scan_en`` = 1               as ``func``
``shift_aged`` as ``shift``                                 as ``func_aged``
============== ============================================ ============================================================

Setup uncertainty is 33 ps and hold uncertainty 10 ps in every mode. The
derates and transition limits are those of the long-life grade (section 2.4).
The SRAM views are typical only, so every timing figure that depends on them
is an estimate.

2.4 Long-life grade
-------------------

The grade is derived from the installed ASAP7 kit by ``flow/common/grade.py``,
which writes ``constraints/grade.sdc``. Both levels' constraints and the
flow's clock routing read that file, and it must not be edited by hand
(``make grade`` writes it again, ``make grade-check`` compares it with a new
derivation). The kit carries no derates of its own, so each derate below is
measured against 1.00. Its values are derived as follows.

=========================== ==================== =========== ====================================================
Value                       Kit                  Grade       Derivation
=========================== ==================== =========== ====================================================
early derate, cells, nets   none                 0.95        1 - 0.05 for on-chip variation
late derate, cells, nets    none                 1.05        1 + 0.05 for on-chip variation
aged late derate, cells     none                 1.09        1.05 + 0.04 for aging, added to the variation
                                                             derate, on every cell at SS and on clock-network
                                                             cells at FF
SRAM view derates           none                 0.90, 1.10  1 -/+ 0.10, since the views are typical only; 1.14
                                                             late when aged at SS
slow corner                 SS 0.63 V 100 C      the same    the kit's SS libraries, every cell flavour
hold corner                 FF 0.77 V 0 C        the same    the kit's highest supply, timed fresh and aged
data transition limit       227 ps               80 ps       the tightest pin limit of every library read,
                                                             from the SRAM views
clock transition limit      227 ps               50 ps       as for data
bank clock layers           M4 and above         M5 and M6   the kit's lowest clock layer is M4, the bank's top
                                                             layer M6
top clock layers            M4 and above         M6 and M7   the top's top layer is M7
=========================== ==================== =========== ====================================================

The aging derate is added to the variation derate. At FF it is put on the
clock network alone, where a later capture clock tightens every hold check,
and a data path made slower would only loosen it. The file carries two
decimals.

The script stops with an error, and writes nothing, wherever a value would
be looser than the kit's own: when a slow library is not at 0.63 V and
100 C, when another corner's supply is as high as the fast corner's, when a
transition limit exceeds the limit of any library read, when a derate is
negative or would be rounded the wrong way, when the SRAM derate is below
the variation derate, and when a clock layer lies below the kit's lowest
clock layer or above the level's top layer.

3. Units
========

The units are listed below, one module per file.

====================== ===== =====================================================================
Unit                   Level Function
====================== ===== =====================================================================
``iwt_ingress``        top   D2H port registers, six-entry ingress buffer, credit return, bank hash,
                             entry allocation from each bank's free vector, enqueue
``iwt_order``          top   64 queues as linked lists, grant of one node per cycle with
                             consecutive grants of one queue, grants in flight per queue,
                             release of held heads, model of each bank's write buffer
``iwt_commit``         top   merge of bank returns, commit buffer in grant order, commit port
``iwt_snoop_arb``      top   merge of four banks' snoop requests, host credits, response routing
``iwt_flip_seq``       top   bias flip sequence and its status on ``clk``
``iwt_counters``       top   saturating error counters on ``clk``
``iwt_config``         top   AXI4-Lite slave and registers on ``cfg_clk``
``iwt_clock_divider``  top   ``cfg_clk`` gate
``iwt_reset_tree``     top   registered reset tree of the ``clk`` domain
``iwt_bank_lookup``    bank  bias cache read, tag compare, clearing sweep, flip read-modify-write
``iwt_bank_tracker``   bank  entry states, line match over all live entries, last-writer bit,
                             page match for flips, ready reporting
``iwt_bank_flip``      bank  marking of held entries, release and classification again
``iwt_bank_buffer``    bank  data, byte-enable and tag SRAMs, two-line write buffer, read on grant
``iwt_bank_snoop``     bank  snoop request selection and bank-to-top snoop credits
====================== ===== =====================================================================

Every SRAM is reached through a wrapper (``iwt_sram_bias``, ``iwt_sram_line``,
``iwt_sram_be``, ``iwt_sram_tag``, ``iwt_regfile_link``) that names the kit
cell once. Every clock gate is an ``iwt_clock_gate``.

The sizing parameter is ``TRACKER_ENTRIES`` in ``iwt_pkg``, between 32 and 64.
Section 9 gives its setting.

4. Pipeline
===========

4.1 Device-bias write
---------------------

A cycle is named by the rising ``clk`` edge that ends it, and a register
"at edge N" is loaded by edge N. A write sampled at the D2H port by edge 1
passes the stages below when nothing contends.

===== ===== ===================================================================================
Edge  Level Register loaded
===== ===== ===================================================================================
1     top   D2H port registers, which are the ingress buffer slots
2     top   bank ``ing_`` registers, enqueue registers, free vector, ``d2h_credit``
3     top   queue registers and link rows of the enqueue
3     bank  input stage B0; bias SRAM address presented
4     bank  stage B1; bias SRAM read; line match over the live entries in this cycle
5     bank  entry state, last-writer bits, ``ord_ready``; line, byte-enable and tag SRAM
            write, or the write buffer when a read takes the SRAMs or a line waits
            (section 4.2)
6     top   ready event registered in the order unit
7     top   pick registers, one candidate queue for each bank
8     top   grant registers (``ord_grant``); each queue's update bit; the successor pick
9     bank  grant registered; data, byte-enable and tag SRAM read address presented
9     top   granted queue's head and successor registers and the look-ahead
10    bank  SRAM read
11    bank  ``ret_`` registers
12    top   return registered in the commit unit
13    top   ``cmt_valid``, high in the following cycle; the port shows the oldest slot
===== ===== ===================================================================================

The latency from the cycle in which ``d2h_valid`` is high to the cycle in which
``cmt_valid`` is high is therefore 13 cycles, against the limit of 14 cycles in
the Statement of Work, section Fixed latencies. Every path that crosses a
partition boundary starts and ends at a register. The pick stage at edge 7
took one of the two spare cycles, because the order unit's grant loop did not
fit one cycle once the unit was spread for routing (section 6.2). The queue
update at edge 9 is off the write's path and adds no cycle to it. It keeps
the grant decision away from the queue registers, which are spread across
the unit. A grant at edge 8 also picks the node after the granted one for a
grant at edge 9, so one queue can be granted in consecutive cycles without
another stage (section 6.2). None of the edges above moves.

4.2 Read priority and write buffer
----------------------------------

The line, byte-enable and tag SRAMs are single-port. A write allocated at the
top at edge A reaches them at edge A + 3. A grant loaded at the top at edge G
reads them at edge G + 2. A read always takes its edge, so every return has
the same latency. A write that meets a read waits in the bank's write buffer
of two lines (section 5.8). While the buffer holds a line, every new write
enters it behind that line, and the oldest line is written at every edge
without a read. Writes therefore reach the SRAMs in the order of their
allocation.

The order unit sees every allocation and every grant, so it keeps a model of
each bank's buffer (section 6.2). It does not grant a bank whose read at
edge G + 2 would find either of the following:

- two lines waiting while a write arrives. The write edge then goes to the
  oldest line and the new write enters behind it;
- a line waiting that entered the buffer at edge G - 1 or earlier.

The first rule bounds the buffer at two lines. Under the second, a line that
enters the buffer at edge E is written by edge E + 3, so every write of an
allocation at edge A is in the SRAMs by edge A + 6. The earliest grant of a
write is at edge A + 6 (section 4.1), and its read is at edge A + 8, so a
read never finds its line in the buffer and needs no path from it. An entry
is freed at edge G + 5, after its line has entered the commit buffer
(section 6.3), so it is never freed while its write waits. The bank asserts
the first rule and the bound of edge E + 3 (section 5.8), and the
testbench checks the model against the buffer. Both rules start at registers
only, the allocations of the previous edge and the model, so they need no
path from ingress into the grant decision.

A line that meets a read costs its queue no grant. A bank still serves at
most 0.5 lines per cycle on average, one write and one read for each line,
and traffic into one bank alone runs at half a line per cycle once its free
entries are used up (section 8.1).

5. Bank
=======

5.1 Internal interface
----------------------

Every bank input but ``scan_en`` is registered inside the bank before it is
used, and every bank output comes from a register. ``ing_valid`` also enables
the clock gate of the B0 registers directly, because they load at the edge
that registers it. The static ``cfg_`` inputs are registered like the others,
so a change of ``cfg_snoop_all`` reaches the bank's logic one cycle after it
reaches the pin. ``rst_n`` reaches register inputs alone. The return registers' clock gate is open in
reset and takes its reset term from a register, because a gate's enable is
checked near the clock root. The interface is listed below. All signals are
on ``clk``.

========================= === ==========================================================================
Signal                    Dir Meaning
========================= === ==========================================================================
``ing_valid``             in  a write for entry ``ing_entry`` of this bank; the data, byte enables,
                              address, queue and tag travel with it on a bus shared by all banks
``ing_ready``             out the bank is out of reset and its bias cache sweep has ended
``ord_grant_valid``       in  entry ``ord_grant_entry`` is granted: read its line and return it
``ord_release_valid``     in  the entry is its queue's head and every earlier write of the queue has
                              committed; release it if it is held, otherwise ignore the message
``ord_ready_valid``       out entry ``ord_ready_entry`` is ready to be granted (one event per cycle)
``ret_valid``             out the line of a granted entry, 3 cycles after ``ord_grant_valid``;
                              every ``ret_`` bit is zero while ``ret_valid`` is low
``snp_req_valid``         out snoop request for entry ``snp_req_entry`` at ``snp_req_addr``
``snp_req_credit``        in  one credit back from the top's request buffer of this bank
``snp_rsp_valid``         in  snoop response for entry ``snp_rsp_entry``
``flp_valid``             in  apply a flip of page ``flp_page`` to bias ``flp_device`` (1 = device)
``flp_done``              out the flip has been applied; ``flp_refused`` is valid with it
``err_stray_snoop``       out a snoop response matched no entry waiting for one
``cfg_bank_id``           in  static bank number, tied at the top; forms node numbers
``cfg_snoop_all``         in  static configuration: classify every write as host bias, one cycle
                              after it changes
========================= === ==========================================================================

A node number is ``{cfg_bank_id, entry}``. It names the write on the snoop
channel, in the order lists and in the tag SRAM.

5.2 Entry states
----------------

Each entry keeps the fields below in registers.

================ ======= ========================================================================
Field            Bits    Meaning
================ ======= ========================================================================
live             1       allocated and not yet granted
addr             40      line address, ``addr[45:6]``
last             1       last writer of its line among live entries
pred_wait        1       a same-line predecessor exists and has not been granted
succ_valid, succ 1 + 6   the same-line successor whose ``pred_wait`` this entry's grant clears
device           1       classified as device bias
snoop_need       1       a snoop request is still to be sent
snoop_out        1       a snoop request is outstanding
snoop_done       1       the snoop response has arrived since the last classification
held             1       held by a bias flip
held_device      1       the bias that the holding flip set
reported         1       the entry's ready event has been sent since it last became ready
================ ======= ========================================================================

An entry is ready when it is live, not held, its ``pred_wait`` is clear, it
has no snoop request waiting to be sent or outstanding (``snoop_need`` and
``snoop_out`` both clear), and it is device bias or its snoop response has
arrived. The snoop terms keep a write that a flip has classified again from
committing on the response to its earlier request, and keep an entry from
being freed while a response for it is still on its way. The bank sends one
``ord_ready`` event per cycle for an entry that is ready and not yet
reported, lowest entry first. An entry whose conditions are met in stage B1
without contention is reported at edge 5 of the table in section 4.1.

5.3 Line match
--------------

In stage B1 the new write's line address is compared with every entry that
is live and has its ``last`` bit set. At most one entry can hit, because only
the newest write of each line carries the bit. At the end of the cycle the
new entry gets ``last``, the hit entry loses it and records the new entry as
its successor, and the new entry gets ``pred_wait``. The match, the update and
the clearing by a grant form one single-cycle loop, which must meet timing
under the aging derate.

A grant takes effect at edge G + 2, where G is the edge that loads it at the
top. It clears the entry's ``live`` bit and the ``pred_wait`` bit of its
successor. A grant that takes effect in the cycle of a match on the granted
entry takes effect first: the granted entry no longer takes part in the
match, so the new write has no predecessor. The case occurs when the grant's
read takes the SRAM edge of a same-line write (section 4.2).

5.4 Classification
------------------

A write is classified in stage B1 from the bias cache. The set is
``addr[19:12]``. Way 0 is held in row bits 31 to 0 and way 1 in bits 63 to
32, each with the tag ``addr[45:20]`` in bits 25 to 0, the device-bias bit in
bit 26, the valid bit in bit 27 and zeros above. A write is device bias when
a valid way with its tag has the device bit set and ``cfg_snoop_all`` is low.
Otherwise it is host bias and its ``snoop_need`` bit is set. An absent page
is host bias. A flip to host bias clears its way, so a valid host-bias way
never occurs.

The tag SRAM row holds the requester tag in bits 11 to 0, the queue in bits
17 to 12, the node number in bits 25 to 18, and zeros in bits 27 and 26.

5.5 Snoop requests
------------------

The bank selects one entry per cycle with ``snoop_need`` set, lowest entry
first, reads its address from the entry registers and sends the request when
it holds a bank-to-top credit. It starts with 2 credits after reset, and the
top returns one when it forwards a request of this bank to the host. Sending
sets ``snoop_out`` and clears ``snoop_need``. A response for an entry whose
``snoop_out`` is set clears it and sets ``snoop_done``, unless a later
classification has set ``snoop_need`` again, in which case only the new
request's response counts. Any other response is dropped and raises
``err_stray_snoop``. The request leaves the bank one edge after the write's
classification, at edge A + 4.

5.6 Bias flips in the bank
--------------------------

A flip arrives as one ``flp_valid`` pulse while ingress is stopped and the
lookup stages are empty. With the pulse registered at edge F, the bank reads
the bias set at F + 2, registers its decision at F + 3, and writes the set
back, marks the held entries and raises ``flp_done`` at F + 4. The flip page
passes through the B1 address register, so the page part of the 64 line
comparators and the bias tag compare serve the flip as well. The way is
chosen as follows:

- to device bias: the way that holds the page, else the lower free or
  host-bias way, gets valid, device and the tag. With both ways device bias for
  other pages the flip is refused and the set is not written;
- to host bias: a way that holds the page is cleared. A page that is absent is
  already host bias, and the flip goes on.

Every bank holds the same bias cache, so every bank takes the same decision.
Unless the flip is refused, every entry that is live and on the page is marked
held and records the new bias in ``held_device``. Entries already granted are
neither held nor classified again. In the cycle that the marks are written,
and for a refused flip too, the bank clears every entry's ``reported`` bit and
raises ``flp_done``, so that every entry that is still ready is reported again
after it. No ready event is sent in the cycle of ``flp_done``. A held entry
may still send a snoop request that it had queued before the flip, and the
response to it is then an old one after the release.

On ``ord_release_valid`` for a held entry the bank clears ``held`` and
classifies the entry again under ``held_device`` (host bias when
``cfg_snoop_all`` is set): device bias clears ``snoop_need``; host bias sets
``snoop_need`` and clears ``snoop_done``, so a new snoop is sent after the
release. An entry whose snoop is outstanding keeps it until the response
arrives, whatever flips occur, and a new request for it waits until then.

5.7 Sweep
---------

After reset the bank writes zero into all 256 rows of its bias cache, one row
per cycle, and raises ``ing_ready`` when it is done. The top returns no D2H
credit until every bank shows ``ing_ready``.

5.8 Write buffer
----------------

The write buffer holds up to two lines that wait for an SRAM edge. A slot
keeps everything that the write puts into the three SRAMs: the two data
halves, the byte enables and the tag row. At every edge the SRAM port serves,
in this order:

1. the grant read, when the bank's grant register is valid;
2. otherwise the oldest waiting line, when a line waits;
3. otherwise the write in stage B1, which goes straight to the SRAMs.

The write in B1 enters the buffer when it does not reach the SRAMs, that is
when a read takes the edge or a line waits. It takes the lower slot that is
free after that edge, which is slot 0 when both are, and it becomes the
oldest line when no other line remains.
The order unit keeps a write from arriving while two lines wait and a read
takes the edge, and keeps every line from waiting past its third edge
(section 4.2). The buffer's registers are listed below.

==================== ========= ===================================================
Register             Bits      Meaning
==================== ========= ===================================================
``waiting_valid``    2         the slot holds a line
``waiting_oldest``   1         slot of the oldest line
``waiting_entry``    2 x 6     entry of the line, the SRAM row
``waiting_node``     2 x 8     node number for the tag row
``waiting_data``     2 x 512   line data, both halves
``waiting_be``       2 x 64    byte enables
``waiting_tag``      2 x 12    requester tag
``waiting_queue``    2 x 6     queue
==================== ========= ===================================================

A slot's line registers are loaded from the B1 registers through a clock gate
whose enable comes from the grant register, ``b1_valid`` and the slot bits, so
the enable is early. The SRAM address chooses among the grant register, the
oldest slot and B1, and the write data between the oldest slot and B1, two
select levels between registers and the SRAM pins. ``rst_n`` clears ``waiting_valid``, so the lines that wait
are discarded with every other write.

The bank's simulation checks number the writes as they leave B1. They
assert that a write never arrives while two lines wait and a read takes the
edge, that the slot bits count the lines that have arrived and are not yet
written, that the SRAMs take the lines in arrival order, that a line that
enters at edge E is written by edge E + 3, and that a read's entry is never
a waiting entry nor the write in B1. No bank port is added or changed.

The buffer's size is taken from the bank's synthesis with the flow's own
settings, against the same synthesis without it. It adds 1,207 flops, two
clock gates and 2,598 other cells, most of them the two select levels and
their buffers, which is 3,807 cells and 578 um2 of cells, and about 88 um2
more once its flops are scan flops. At 56% the bank's core grows by about
1,190 um2 (section 10.1).

6. Top
======

6.1 Ingress
-----------

The six ingress buffer slots are the D2H port registers: a write that the
sender holds a credit for is written into the next slot at the port, and a
write without a credit never enters the buffer. The free slot under the
write pointer loads the port in every cycle, and only an accepted write
moves the pointer on, so the slot's clock gate is enabled from registers
alone and never from ``d2h_valid``. The oldest write goes from its slot
into the ``ing_`` registers when ingress is not stopped and the target bank
has a free entry, so writes leave in arrival order and a write that meets no
contention spends one cycle in its slot. The bank is
the exclusive OR of the twenty 2-bit fields of ``addr[45:6]``, so consecutive
lines go to different banks. The entry is the lowest free one of that bank.
Allocation clears the entry's bit in the bank's free vector, and the commit
unit sets it again when the line enters the commit buffer. Every allocation
returns one ``d2h_credit`` pulse, and six pulses are returned, one per cycle,
once every bank shows ``ing_ready`` after ``rst_n``.

6.2 Order unit
--------------

6.2.1 Lists and link rows
~~~~~~~~~~~~~~~~~~~~~~~~~

The order unit keeps 64 queues as linked lists of node numbers. For each
queue it holds the head, the head's successor, the tail and the tail's
predecessor in registers, with a ready bit for the head and for the
successor, and a count of grants in flight (granted lines that have not yet
left the commit port). For the queue granted last, the look-ahead queue, it
also holds up to four nodes that follow that queue's successor, together with
the queue's number.

Link rows are held in two register files. The next file holds the successor
of every node and the skip file its second successor, the node after its
successor. Node n is kept in row n[6:0] of each file, in bits 7 to 0 when
n[7] is 0 and in bits 15 to 8 when it is 1. Every write is a byte write
through the write mask, so the bits above 15 are never written, and they are
never used. A read returns one row of both files,
so it gives the two nodes that follow the node read. The wrapper
``iwt_regfile_link`` gains the input ``write_byte``, which selects the mask,
and returns both bytes of the row read on ``read_pair``. Its instances are
``u_links_next`` and ``u_links_skip``.

The registers that consecutive grants add to the unit are listed below.

========================= ============ ===================================================
Register                  Bits         Meaning
========================= ============ ===================================================
``before_tail_node``      64 x 8       each queue's node before its tail
``before_tail_valid``     64 x 1       that node has not been granted
``look_queue``            6            the look-ahead queue, granted last
``look_node``             4 x 8        nodes after that queue's successor, in order
``look_count``            3            nodes held in ``look_node``
``look_last``             1            the queue's last known node is its tail
``candidate_successor``   4 x 1        the bank's candidate came from the successor pick
``successor_node``        8            node of the successor candidate
``read_current_b``        1            the read whose rows arrive belongs to the
                                       look-ahead as it stands
``read_byte_b``           1            bit 7 of the node read, in place of ``read_half_b``
``read_enqueue_b``        1            an enqueue into the read's queue in the read cycle
``model_count``           4 x 2        lines in each bank's write buffer at the read of
                                       a grant made in this cycle
``model_age``             4 x 2 x 2    edges that each of those lines has waited, 1
                                       to 3
``bank_marked``           4 x 1        the bank's head lost its turn to a successor
                                       candidate, so the bank is granted first
``update_ready``          1            ready bit of the node that becomes the granted
                                       queue's head, or an event for it, at the grant
========================= ============ ===================================================

``rst_n`` clears ``look_count``, both read stages with their current bits, every
candidate with its ``candidate_successor`` bit, ``bank_marked``,
``before_tail_valid``, ``update_ready`` and every ``model_count``, and it sets
``look_last`` and loads queue 0 into ``look_queue``. No look-ahead node, row,
successor candidate or modelled buffer line from before the reset is then
followed after it. The banks clear their write buffers with the same reset
one edge later (section 2.2), while no grant is made.

``read_tail_b`` keeps its width but now holds the queue's tail as it stands
in the cycle in which the files read, before that cycle's enqueue. A queue's
last known node is the last of its head, its successor and, for the
look-ahead queue, the look-ahead.

An enqueue in the cycle after its allocation puts the node at the queue's
tail. It writes the next row of the old tail unless the queue was empty, and
the skip row of the tail's predecessor when ``before_tail_valid`` is set. A
node has a successor only when it is not its queue's tail, and a second
successor only when it is neither the tail nor the node before it, so rows
carry no valid bit and a reused node's old rows are never followed.

The tail's predecessor takes the old tail at every enqueue. It is valid
unless the queue was empty or its only node is the head granted at the last
edge. In the update cycle of a grant it is no longer followed when it is the
node just granted, which is then still in the head register, and an update
without an enqueue clears it. A skip row is therefore never written for a
node that has left its queue, whose entry may already hold a write of
another queue.

The enqueue is applied to the queue as that cycle's update or arriving row
leaves it. The node goes into the head register of an empty queue, which
includes a queue whose only node was granted at the last edge. It goes into
the successor register of a head that has no successor and none coming. It
goes into the look-ahead when its queue number equals ``look_queue``,
``look_last`` is set, the look-ahead has room after the update and does not
move at that edge. Otherwise
only the rows are written, and an enqueue into the look-ahead queue then
clears ``look_last``, unless the look-ahead moves at that edge
(section 6.2.4). The head and successor registers are each queue's own
and are selected by the enqueue's queue number, and the load into the
look-ahead compares queue numbers first, so an enqueue never loads a node
into another queue's registers.

The order unit keeps a ready bit for every node, because events arrive for
nodes further down a queue than its head and successor.

6.2.2 Pick and grant
~~~~~~~~~~~~~~~~~~~~

A grant passes three stages, listed below. Each queue register is loaded
from the queue's own registered bits, so the grant decision reaches only the
grant outputs, the read registers, the registers of the update and the final
select of the pick.

====== ====== ===============================================================
Cycle  Stage  Action
====== ====== ===============================================================
G - 1  pick   each bank's picker loads one candidate queue
G      grant  each candidate's node and successor are read, one candidate is
              granted, the grant outputs are loaded, the granted queue's
              update bit, every queue's candidate bit and a link read are
              registered, and the granted candidate's next node is picked
              for a grant in cycle G + 1
G + 1  update the granted queue moves its successor into its head, refills
              its successor and takes its grant ticket
====== ====== ===============================================================

In the pick cycle each bank has a round-robin picker over the queues whose
offered node lies in that bank and was ready at the previous edge. A queue
offers its head, or in its update cycle its successor when the successor is
ready. In that cycle the successor is ``update_node``, and it is ready when
its own ready bit or the node ready bit of ``update_node`` is set or an
event copy names it in this cycle. The picker forms the queue number by a tree over its
requests and decodes the one-hot from the number. Queues that are candidates
in the pick cycle are left out; each queue's candidate bit is registered with
the pickers' one-hots, so that the exclusion starts from a register of the
queue's own and not from the four candidates' valid bits. A head named by an
event in this cycle is taken ahead of the picker's choice, so that the event
compare does not reach the pickers. A head candidate's node is not registered
with it but read in the grant cycle from the queue's head register, which by
then holds the node picked. A successor candidate's node is
``successor_node``.

In the grant cycle one candidate is granted, taken in turn from the bank
after the last grant, or from the first marked bank while a bank is marked,
when:

- the model of its bank's write buffer allows the read (section 6.2.6);
- the commit buffer has a free credit; there are eight credits, one for each
  of the eight buffer slots, and a credit returns when a line leaves the
  commit port;
- no bias flip is between its broadcast and the last bank's ``flp_done``.

The node that becomes the queue's head at the update is loaded into
``update_node``. For a head candidate it is the successor register, else the
row that arrives for the queue in the grant cycle, else the node enqueued into
the queue in that cycle. For a successor candidate it is ``look_node[0]``,
else the first node of a current row that arrives in the grant cycle, else
the node enqueued into the look-ahead queue in that cycle. Otherwise the
granted node is its queue's tail. A head candidate's successor is never on
its way in the grant cycle unless it arrives in that cycle, and a successor
candidate's next node is always in one of the places above or absent because
the candidate is the tail. The RTL asserts both, so the grant needs no term
for them.

A successor candidate lies in the bank after the last grant whenever the
stream of one queue runs through the banks in turn, so without a further rule
it would come first in every cycle and a ready head of another queue could
wait until that stream ends. A bank is therefore marked in ``bank_marked`` at
an edge at which the successor pick displaces its picker's choice or an event
offer, or at which
its head candidate is allowed by the conditions above and a successor
candidate is granted. While any bank is marked, no successor pick is made, and
the rotation of the next grant starts at the first marked bank from the one
that would come first. A mark is cleared when the bank's head candidate is
granted and at a flip broadcast. The waiting head is offered in the pick after
the marking edge, because it was not a candidate in that pick, and is granted
in the second cycle after the marking edge, when its bank's model allows the
read, a commit credit is free and no flip is between its broadcast and the
last ``flp_done``. If the bank's picker chooses another queue's head first,
that head is granted and clears the mark, and the picker's rotation brings the
waiting head in a later turn. One queue alone never has a head candidate
beside its own successor candidate, so no bank is marked and the queue keeps
one write per cycle.

Beside the successor candidates of one other queue's stream, a ready head is
therefore granted at most four edges after the edge that registers its ready
event: two edges when it meets no successor candidate, three when the
successor pick displaces it from its picker, and four when it loses the
grant to a successor candidate. The bound holds while its bank's model
allows the read, a commit credit is free and no flip is between its
broadcast and the last ``flp_done``.

A head candidate of the stream sets no mark. A stream into a queue other
than the one granted last is a head candidate at its first three grants,
which come two edges apart when its writes come one per cycle. At its first
grant it is not the look-ahead queue and its successor is not its tail, so
it offers no next node (section 6.2.3). That grant moves the look-ahead to
it and starts a row read, and at its second grant the successor register
still waits for that row (section 6.2.4), so the successor pick starts at
the third. Each of these heads can lie in the bank after the last grant,
which comes first in the rotation. The waiting head is a candidate only in
every second cycle, because a candidate is left out of the pick of its own
cycle. A head whose event comes after the stream's first event can
therefore lose the grant to the stream's second and third heads and then to
a successor candidate, and it is granted at most eight edges after the edge
that registers its event. A head whose event comes before the stream's first
event is granted two edges after its own event, since the stream has no
candidate yet.

Every grant of another queue moves the look-ahead away from the stream,
which then starts again with head candidates. A head meets at most one such
start when every earlier write of its own queue and every write of a third
queue has left the commit port by the head's D2H edge, and no third queue
sends a write before the head is granted. Such a write was granted at least
eleven edges before the head's event, and the stream's three head grants
after it are over by then.

Beside a stream in bank order at one write per cycle with ``cmt_ready``
high, the model and the credits never stop the head. The stream reads each
bank at most once in four grants, so the head's read meets at most one
waiting line, which has waited one edge, and the commit buffer's credits
cover their loop (section 8.2). A write's ready event is registered five
edges after its D2H edge, and its line is on the commit port in the sixth
cycle after its grant edge (section 4.1), so at the ports the bound is 19
cycles from ``d2h_valid`` to ``cmt_valid``, as the Interface Specification,
section 4.3, states it. The bound does not cover a head beside a head of a
third queue. That head can take the grant that a mark gave in the same bank,
and its grant moves the look-ahead, so the second head can wait longer.

6.2.3 Successor pick
~~~~~~~~~~~~~~~~~~~~

In the grant cycle the granted candidate also offers the node after it, its
next node, for a grant in the following cycle:

1. A successor candidate offers ``look_node[0]``. The node must be held
   (``look_count`` at least 1) and ready, that is its ready bit is set or an
   event names it in this cycle. The look-ahead must also keep a node after
   it at the next edge: ``look_count`` is at least 2, ``look_last`` is set,
   or a current row arrives in this cycle or the next.
2. A head candidate of the look-ahead queue offers its successor register
   when that is valid and ready, and ``look_count`` is at least 1,
   ``look_last`` is set, or a current row arrives in this cycle or the next.
3. A head candidate of another queue offers its successor register when that
   is valid and ready and is the queue's tail, and no enqueue into the queue
   arrives in this cycle.

For rules 2 and 3 the successor is ready when its ready bit or its node ready
bit is set or an event copy names it in this cycle, because events are not
compared against successor registers. No next node is offered while a bank is
marked (section 6.2.2).

The picker of the next node's bank takes it ahead of its own choice and of an
event offer. It loads the granted queue as its candidate with
``candidate_successor`` set, and its rotation stays where it was. The next
node is loaded into ``successor_node``, and the granted queue's candidate bit
is set. The queue is then a candidate in its own update cycle, while the
successor candidate's node stands in its successor register, and the node
moves into the head at that update edge. The conditions make sure that the
node after a successor candidate is known when the candidate is granted,
because the update after that grant moves it into the head.

A successor candidate that is not granted, because another bank's candidate
came first or because its bank's buffer or the credits stop it, is dropped
like any candidate, and its queue offers its new head in the following
cycle. The picker whose choice the successor pick displaced offers that queue
again in the next pick, and its bank is marked.

6.2.4 Update and look-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the edge after its grant the granted queue moves its successor into its
head. The new head's ready bit is the successor's ready bit, the ready bit of
``update_node`` or an event for it in the update cycle, because events are
not compared against successor registers. The queue also takes its grant
ticket and clears its release flag. An enqueue or a row that arrives in the
grant cycle is applied to the queue as it stood, and the update to the
result. An enqueue in the update cycle is applied to the queue as the update
leaves it.

The queue in its update cycle is always the look-ahead queue, since it was
granted last. Its successor register is refilled at the update from
``look_node[0]``, with the look-ahead's ready result of that cycle, and the
look-ahead moves down by one. When the look-ahead is empty the successor takes
the first node of a current row that arrives in the update cycle, and
otherwise it is pending when the new head is not the tail, because a row for
it is then on its way.

At a grant of a queue other than the look-ahead queue the look-ahead moves to
the granted queue. ``look_queue`` takes its number, ``look_count`` is cleared,
``look_last`` is set unless a read starts at that edge (section 6.2.5), and
every read on its way is marked not current. The queue that loses the
look-ahead keeps its head and successor registers, and the nodes that were in
the look-ahead stay reachable through the rows.

At an edge at which the look-ahead moves, ``look_queue``, ``look_count`` and
``look_last`` take the values of the move alone, and every other rule of this
section and of sections 6.2.1 and 6.2.5 leaves them as the move sets them. A
row that arrives in that cycle counts as not current and fills only its own
queue's pending successor register. An enqueue into the old look-ahead queue
writes its rows, or that queue's own head or successor register, and leaves
``look_last`` alone. The old queue's update in that cycle still refills its
successor from ``look_node[0]``.

The look-ahead's ready result is the node ready bit of ``look_node[0]`` or an
event for it in this cycle. It is formed in every cycle from ``look_node[0]``,
the node ready bits and the event copies, and serves both the successor pick
and the successor's ready bit at the update.

6.2.5 Link reads
~~~~~~~~~~~~~~~~

At most one row read starts at each edge, and both files read at the next
edge. The read's node and queue are loaded into ``read_node_a`` and
``read_queue_a``, and move with the read to ``read_byte_b`` and
``read_queue_b``, together with ``read_tail_b``, ``read_enqueue_b`` and
``read_current_b``. A read in the address stage is always current, because a
move starts its own read and marks the read that moves on to the arrival
stage as not current. A read starts:

1. at a grant that moves the look-ahead, for the node that becomes the
   granted queue's head, unless that node stays the tail. The node is the
   successor register, or else the row that arrives in the grant cycle, and
   an enqueue into the queue in the grant cycle makes its row worth reading;
2. at any other edge when no current read is in the address stage, for the
   look-ahead queue's last known node after this edge, with the rows and
   enqueues loaded at this edge. That node must be the successor or a
   look-ahead node, ``look_last`` must be clear after this edge, and the
   successor and the look-ahead together must hold at most three nodes after
   this edge.

A read starts only for a node that is not the tail after the edge that loads
its address, so its next row was written at an earlier edge than the one at
which the files read. When the last known node comes from an arriving row,
``read_node_a`` is loaded from the file's data, as it was for a row that
arrived in a grant cycle.

In the arrival cycle the next byte is always valid. The skip byte is valid
unless the next byte equals ``read_tail_b``, which means that the node read
was the node before the tail. The last valid node is the queue's tail when it
equals ``read_tail_b`` and neither ``read_enqueue_b`` nor an enqueue into the
queue in this cycle is set. A current row places its valid nodes behind the
look-ahead queue's last known node, into the successor register when that is
pending after this cycle's update and then into the look-ahead, and
``look_last`` takes the tail result. At an edge at which the look-ahead moves,
the row counts as not current (section 6.2.4). A row that is not current
fills only its queue's successor register, with the next byte, when that is
pending after this cycle's update. That includes the successor of the old
look-ahead queue whose update, at the edge of the move, finds the look-ahead
empty while the row of its new head arrives. A row that fills a
successor register takes its ready bit from the node's ready bit and the
events of the cycle. Each byte lane looks up its own ready bit and the byte
select picks the result, as each file did before.

With a stream in one queue the look-ahead is refilled by a read at every
second edge that brings two nodes, while one node leaves it at every grant,
so the rows keep pace with a grant in every cycle. A read of single-successor
rows would give one node every second edge, because the next read needs the
node that the last one returned.

6.2.6 Model of the write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bank the unit keeps ``model_count`` and ``model_age``: the lines
that the bank's write buffer will hold at the read edge of a grant made in
this cycle, and the edges that each of them will then have waited. The write
that reaches that bank at the same edge is the bank's allocation of the
previous edge (``alloc_valid``). A grant of the bank is not allowed when
``alloc_valid`` is set and ``model_count`` is 2, or when ``model_count`` is
not 0 and the oldest line's age is 3.

At each edge the model takes one step, with ``alloc_valid`` as the write and
this cycle's grant of the bank as the read. With a read the lines stay and
age by one, and the write joins with age 1. Without a read the oldest line
leaves, the other ages by one, and the write joins with age 1 when a line
waited, or else goes to the SRAMs and does not join. An assertion in the
order unit compares ``model_count`` in every cycle with a second count of
the bank's waiting lines two cycles later. That count is stepped by the
bank's own port order at its SRAM edges, from ``alloc_valid`` two cycles
late and ``ord_grant_valid`` one cycle late, and the bank's assertions
(section 5.8) hold its ``waiting_valid`` bits to the same order. The check
reaches no register inside a bank, because the bank is a hardened partition
and its mutant runs see it as a netlist.

A successor candidate that its bank's model refuses is dropped like any
candidate that is not granted, and its queue offers its new head in the
next pick, so the queue's next grant comes two cycles after the refusal.
With every line of one queue in one bank, about one cycle in four brings
such a refusal, and the bank then serves 491.0 lines per 1000 cycles in
place of 500 (bench ``test=onebank``, ``onebank_release_writes_per_kcycle``).

6.2.7 Ready bits, flips and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ready events from the banks set a ready bit for the node. At a flip broadcast
every ready bit and every bank mark is cleared, and events from a bank are ignored up to and
including the cycle of its ``flp_done``, because the bank reports every
still-ready entry again after it.

No grant is made from the broadcast cycle to the cycle of the last
``flp_done``. With consecutive grants a queue's head can be granted in the
cycle before the broadcast, with its successor picked in the same cycle. The
successor is then a candidate in the broadcast cycle and is not granted. It
becomes its queue's head at the update, loses its ready bit with every
other node, and is reported again after the last ``flp_done`` or held by the
flip. A held head is released once every earlier line of its queue has left
the commit port. A head and a successor granted at the two edges before the
broadcast take effect in their banks' trackers by the edge after the
broadcast, before the bank marks held entries at the fourth edge after it
(section 5.6), so neither is held, and both are among the lines that the flip
waits for (section 6.5).

A queue whose head is not ready and whose grants in flight are zero sends one
``ord_release`` for its head. The message is sent again after each flip
whose last ``flp_done`` has arrived, and no release is sent between a flip's
broadcast and that point. The head's ready bit is taken from the previous
edge, so a head whose event arrives in the cycle of the release is released
too. The bank ignores a release for an entry that is not held. The lowest
such queue is picked one edge before its message, which leaves only if the
queue still meets these conditions, so the flip window and the pick over
the queues lie in different cycles. A queue that was a candidate at the last
edge, head or successor, is left out, because in its update cycle it still
shows the granted head.

6.2.8 Timing
~~~~~~~~~~~~

The pick tree has no path from the grant of its own cycle. The grant reaches
the candidate registers only through the final select of the successor pick,
and it reaches no head, successor or tail register. The logic that the change
adds to a cycle is listed below, with the registers where it starts and ends
and its depth in gate levels.

=================== =============================== =============================== ==========================
Logic               Starts at                       Ends at                         Depth
=================== =============================== =============================== ==========================
grant condition     ``model_count``, ``model_age``, grant decision                  3 levels, in place of 1
                    ``alloc_valid``
model step          grant decision                  ``model_count``, ``model_age``  3 levels
successor offer     each candidate's successor,     the successor pick's select     about 12 levels with the
                    ready and tail bits, look-ahead                                 ready lookup, beside the
                    registers, node ready bits,                                     grant decision
                    event copies
successor select    grant decision                  candidate registers and bits,   3 levels, reaching the
                                                    rotation, ``successor_node``    final select before the
                                                                                    pick tree does
look-ahead ready    ``look_node[0]``, node ready    successor offer, successor      about 10 levels
                    bits, event copies              ready bit
row arrival         next and skip files             look-ahead, successor           about 7 levels, and the
                                                    registers, ``read_node_a``      ready lookup as before
look-ahead enqueue  enqueue registers, look-ahead   look-ahead                      about 4 levels
                    registers
skip row write      enqueue registers,              skip file write port            a 64-way select, as for
                    ``before_tail_node``                                            the next row
grant rotation      ``bank_marked``,                grant decision                  about 3 levels, from
                    ``bank_pointer``                                                registers alone
mark set            grant decision, pickers'        ``bank_marked``                 3 levels
                    found bits, model result
=================== =============================== =============================== ==========================

The worst path of the placed and routed top, from the link file into the
successor ready bits, keeps its depth. It now starts at the next file.

6.3 Commit unit
---------------

The four banks' returns are merged by OR in the spine, since at most one bank
returns a line in a cycle and an idle bank drives zeros. The commit unit
writes every return into the next of its eight buffer slots, compares its
node number with the node granted four edges earlier, and frees the entry in
the ingress free vector. The commit port shows the oldest slot through a
select by a registered read pointer, from the edge after the one that wrote
the slot, so lines leave in grant order and the port keeps valid/ready
rules. ``cmt_ready`` reaches only the read pointer, the count and
``cmt_valid`` in its own cycle. A mismatch of node numbers is counted as an
error, and the line still commits.

6.4 Snoop arbiter
-----------------

The arbiter holds a two-entry request buffer for each bank, and picks one
buffered request per cycle round-robin when it holds a host credit. The
request id is the node number. Host credits arrive on ``snp_req_credit``, one
per pulse, and are counted up to 255. A request can wait in the buffer for
a host credit for any number of cycles after its bank has marked it
outstanding, so the arbiter keeps its own outstanding bit for each of the
256 ids. The bit is set in the cycle after the request leaves on
``snp_req_valid`` and cleared when its response is passed on. A response to
an id whose bit is set is routed to the bank named by the top two bits of
the id. Any other response is a stray. It reaches no bank, and is counted in
``ERR_SNOOP`` with the banks' strays, four edges after it is registered at
the port, as a bank's stray is.

6.5 Bias flip sequence
----------------------

A flip is written through the configuration block as a page and a target
bias. The sequencer on ``clk`` latches it and runs these steps:

1. stop ingress allocation;
2. wait six cycles, so that every bank's lookup stages are empty;
3. broadcast ``flp_valid`` to all banks and count the lines granted up to
   that edge that have not left the commit port;
4. wait for ``flp_done`` from every bank, then resume ingress. A refused flip
   is counted and ends here with its status set to refused;
5. wait until the counted lines have left the commit port. The flip is then
   complete and the sequencer is idle.

Step 5 makes sure that no device-bias write to the page that was granted
before the broadcast is still on its way when software sees the flip as
complete.

6.6 Configuration block
-----------------------

The AXI4-Lite slave and its registers run on ``cfg_clk``. The clocks are
synchronous, so the ``clk``-domain status, counters and flip state are read
directly. A flip command is a one-cycle ``cfg_clk`` pulse, which the
sequencer detects on its rising edge, so it starts exactly once, and a
``cfg_rst_n`` never starts one. A counter clear is passed the same way.

``SNOOP_ALL`` reaches the banks through one ``clk`` register on the way,
since the configuration block sits at the south end of the channel and the
north banks are about 200 um away. Synthesis keeps one copy of it, which is
placed between the block and the banks. A write to ``CTRL`` therefore
reaches the banks' pins one ``clk`` cycle after the ``cfg_clk`` edge that
stores it, and the banks' classification one cycle later, since each bank
registers it at its input (section 5.1). No flip, sweep or other sequence
starts from the setting, so the extra cycle only delays the first write that
is classified under a new setting.

7. Memories
===========

The slice holds 22 macros, listed below.

================== ====================== ===== ===========================================
Macro              Kit cell               Count Use
================== ====================== ===== ===========================================
bias cache         ``fakeram_256x64``     4     256 sets of two 32-bit ways, one per bank
line data          ``fakeram7_64x256``    8     bytes 0 to 31 and 32 to 63, one row per entry
byte enables       ``fakeram7_128x64``    4     one row per entry, upper 64 rows not used
entry tags         ``fakeram7_64x28``     4     requester tag, queue, node number, 2 reserved bits
order links        ``fakeregfile_128x64`` 2     next and skip files, byte n[7] of row n[6:0]
================== ====================== ===== ===========================================

The kit's simulation models of these cells are either missing, OR each write
into the row, or give the register file one address, so every kit cell has a
model of its own in ``rtl/models``, named for sign-off.

8. Sizes and Margins
====================

8.1 Throughput
--------------

The D2H port delivers one 64-byte line per cycle, 57.6 GB/s at 900 MHz, and
every stage of the device-bias path accepts one write per cycle. The order
unit grants one node per cycle, from one queue or from several, and is the
only stage at one line per cycle. Each bank serves at most 0.5 lines per
cycle on average, one write and one read for each line (section 4.2). The
four lines of every aligned group of four go to the four banks, so a stream
of consecutive lines loads each bank with 0.25 lines per cycle.

One queue alone is granted in consecutive cycles through the successor pick
and the look-ahead (section 6.2), so a stream of consecutive lines in one
queue commits one write per cycle, as a stream spread over two or more queues
does. The queue becomes the look-ahead queue only at its first grant, and at
that grant its successor is offered only when it is the tail. In a stream
into an idle queue the second write is therefore granted one cycle late and
the third, whose node is known only when the row of the second arrives, two
cycles late, and the queue then runs two cycles behind its ready events. A
write that meets a read of its bank waits in the bank's write buffer and
costs no grant. A queue
of random lines loses a grant when a bank's buffer rule stops its next node
or when a write waits for its same-line predecessor, and the testbench
reports that rate. A workload that sends every write to one bank runs at
half a line per cycle once its free entries are used up.

8.2 Credit loops
----------------

The loops and the buffers that cover them are listed below.

================== ==================================================== ====== =======
Loop               Path                                                 Cycles Credits
================== ==================================================== ====== =======
D2H                credit register, sender register, port register,
                   allocation and the next credit                       3      6
commit buffer      grant, bank read, return, commit port, transfer,
                   credit back to the order unit                        7      8
bank snoop buffer  bank request, top buffer, host port, credit back     4      2
================== ==================================================== ====== =======

The D2H loop is three cycles for a sender that registers ``d2h_credit`` once
and sends in the next cycle, so six credits leave three cycles for a slower
sender or a busy bank. The commit buffer's eight credits cover the seven-cycle
loop, so one line per cycle leaves the commit port while ``cmt_ready`` is
high. The bank snoop buffer of two entries serves a bank at one request every
second cycle, and the four banks together at one per cycle.

8.3 Host-bias rate
------------------

A host-bias write holds its entry from allocation until its line enters the
commit buffer. With a 200-cycle snoop round trip that is about 215 cycles:
the round trip and about 15 cycles of the slice's own pipeline. The slice
therefore sustains about 4 x ``TRACKER_ENTRIES`` / 215 host-bias writes per
cycle, which is 0.93 of the bound 4 x ``TRACKER_ENTRIES`` / 200 in the
Statement of Work, section Throughput.

8.4 Latency
-----------

The device-bias latency of section 4.1 is 13 cycles against a limit of 14.
The spare cycle is kept for a repeater stage on the spine, which carries the
512-bit line twice. Consecutive grants and the write buffer add no cycle to
it. Two writes one cycle apart into an idle queue take 13 cycles each,
because the successor pick at the first grant takes the second write as the
queue's tail (section 6.2.3).

The limit of the Statement of Work, section Fixed latencies, is read as the
latency of a write that waits on no other write. A write that follows an
earlier write of its queue, which has not yet been granted, waits on that
queue's order. In a burst or stream of three or more writes one cycle apart
into an idle queue, the second write takes 14 cycles and the third and every
later one 15, because the queue runs two cycles behind its ready events
(section 8.1). Such writes are reported by the testbench and are not held to
the limit. A stream into the queue granted last can be faster, because its
nodes enter the look-ahead directly.

9. Protocol Models
==================

9.1 Models and results
----------------------

The ordering and bias-flip protocol is checked with three Murphi models in
``model/``. The message model covers the messages between the units. The
pipeline model follows the order unit of section 6.2 register by register and
cycle by cycle, together with the banks' trackers, line match and write
buffers. The bank port model holds one bank's SRAM port and write buffer
against the order unit's model of that buffer. ``make model`` runs each model
at the sizes below with rumur on 3 threads, one run at a time, and a run
fails when it finds an error, misses a cover or passes its limit of 2400 s.
The runs and their results are listed below (``make model``).

======================= ============================================== ==================================
Run                     Size                                           Result
======================= ============================================== ==================================
``iwt_messages``        2 queues, 2 banks of 2 and 1 entries, 2 lines  3,863,536 states in 127 s, no
                        on 2 pages, flips of one page to either bias   error, liveness proved
                        or refused, 2 snoops outstanding in any
                        order, 2 commit credits, backpressured port
``iwt_pipeline``        2 queues, 2 banks of 2 and 1 entries, 3 lines  739,080 states in 243 s, no error,
                        on 3 pages, a look-ahead of 2 nodes, flips,    liveness proved
                        line match and host bias
``iwt_pipeline_queues`` 2 queues, 2 banks of 2 entries, 3 lines,       790,661 states in 223 s, no error,
                        device bias only, no flips or line match       liveness proved
``iwt_pipeline_buffer`` 1 queue, 2 banks of 4 and 1 entries, 2 lines,  2,144,553 states in 151 s, no
                        device bias only, no flips or line match       error, liveness proved
``iwt_pipeline_reset``  2 queues, 2 banks of 2 and 1 entries, 3 lines, 28,608 states in 4 s, no error
                        ``rst_n`` at any edge, device bias only, no
                        flips or line match
``iwt_bank_port``       6 entries of one bank, a write in any cycle,   1,298,383 states in 34 s, no
                        a grant of any entry from the third edge       error, liveness proved
                        after its line reached the bank
``iwt_bank_port_seven`` 7 entries, as above                            11,999,431 states in 444 s, no
                                                                       error, liveness proved
======================= ============================================== ==================================

The message model checks that at most one live entry of a line holds the
last-writer bit, that a node is in at most one queue and a snoop id is
outstanding at most once, that each line's final value is its last accepted
write, that queue and line order hold at the commit port, that no write to a
page commits without its own snoop while the host may hold the line, and
that every accepted write commits.

The pipeline model checks queue order and line order at every grant. After
every edge it checks that each queue's head, successor and, for the
look-ahead queue, look-ahead nodes are the oldest nodes of the queue in
order, that the tail and the tail's predecessor are the queue's last two
nodes, and that every later node can still be reached: a pending successor
has a row on its way, and ``look_last`` is set only when the queue's last
known node is its tail. Each candidate must name its queue's head, or in the
update cycle its successor, and every ready bit must follow its node's ready
bit. The model asserts the two statements of section 6.2.2 about
``update_node``, that no link read starts for a tail, that no unwritten row
is followed, that no row is written for a node of another queue, that the
order unit's buffer model equals each bank's buffer two edges later, and that
no held entry is granted. It also asserts the bank's checks of section 5.8:
no write arrives while two lines wait and a read takes the edge, no line
waits past its third edge, a read never finds its line in the buffer or in
B1, and no entry is freed while its line waits. The bank port model checks
the same buffer rules at sizes that the pipeline model cannot reach, and
every model proves that each entry is freed again.

Every cover of a run must be hit. The covers include a queue granted in two
and three consecutive cycles, a look-ahead node picked as the successor, a
bank marked after its head lost to a successor candidate, an enqueue into the
look-ahead and one in the update cycle, rows that arrive current and not
current, one and two lines waiting, a grant held back by each rule of the
buffer model, a grant and a line match on one entry in one cycle, a
successor candidate in the broadcast cycle and a held head released. A cover
that a run's size cannot reach is written as met for that size.

9.2 Counterexamples and the rules they added
--------------------------------------------

The plan's first rules were not enough. Each counterexample below led to a
rule of sections 5 and 6, and each fix can be switched off in its model to
show the failure again.

=== ============================================================ ===============================================
No. Counterexample                                               Rule added
=== ============================================================ ===============================================
1   A host-bias write is held by a flip to host bias while its   An entry is ready only with ``snoop_need`` and
    snoop is outstanding. After the release the old response     ``snoop_out`` clear (section 5.2).
    sets ``snoop_done`` and the write commits without its new
    request.
2   A write held by a flip to device bias is released, granted   The same rule, so no entry is freed with a
    and freed while its snoop is outstanding, and the response   response on its way.
    then finds a free or reused entry.
3   A refused flip clears the top's ready bits, but the bank     ``reported`` is cleared with every ``flp_done``,
    keeps ``reported`` set, and a ready write on another page    refused or not (section 5.6).
    is never reported again.
4   A grant in the cycle in which the successor's row arrives    The grant takes the arriving node as the new
    starts no read of the next row, and the rest of the queue    head and reads its row (section 6.2).
    is lost.
5   An enqueue in the cycle of the head's update finds neither   The enqueue is applied to the queue as the
    register free and is lost.                                   update leaves it (section 6.2).
6   ``rst_n`` leaves ``look_last`` clear while ``look_queue``    ``rst_n`` sets ``look_last``, beside the
    names queue q. The first two writes into q after the reset   registers that it clears (section 6.2.4).
    load its head and its successor, and rule 2 of section
    6.2.5 starts a read of the successor's row although the
    successor is the tail, so a reused node's old row is
    followed.
=== ============================================================ ===============================================

Each of counterexamples 1 to 5 is a testbench case, and each was seen to
fail on a copy of the RTL without its rule: counterexamples 1 and 2 in
``test=flip`` (an old response held back across a flip to host bias and to
device bias), counterexample 3 in ``test=errors`` (a refused flip while
device-bias writes wait behind a low ``cmt_ready`` and behind held heads),
and counterexamples 4 and 5 in ``test=lists`` (one queue granted back to back
across the banks, two such queues answered a few cycles apart, and enqueues
around the head's grant in one- and two-node queues). The failures of
counterexamples 4 and 5 were seen with the grant that moved its queue's head
at the grant edge.

Counterexample 6 needs a ``test=resets`` case that is not yet in the
testbench: ``rst_n`` for four cycles while a one-queue stream has a row read
in flight, and again from idle, followed each time by two writes one cycle
apart into the queue that ``look_queue`` names after the reset and then by a
third. No link read may start before the third write is enqueued, and the
scoreboard checks all three in order with their own data. A design that
resets ``look_last`` and ``look_queue`` to zero fails in the second part for
queue 0.

The rules that the review added for consecutive grants can be switched off
in the pipeline model too, and each then fails, as ``tests/test_protocol_models.py``
checks: without the move's precedence of finding 17 a row that arrives at a
move edge fills the new look-ahead queue's registers (banks of 3 and 2
entries); without the resets of finding 20 stale look-ahead nodes or a stale
buffer model outlive ``rst_n``; without the successor's node ready bit of
finding 21 no look-ahead node is ever picked as a successor (banks of 2
entries); with grants up to four cycles after the broadcast a held entry is
granted; without the queue compare of the look-ahead enqueue a node of one
queue enters the other's look-ahead; without the clear of the tail's
predecessor at an update a skip row can be written for a granted node; and
without either rule of the buffer model the buffer overflows or a line waits
past its third edge. The marked bank of finding 19 changes no checked
property.

9.3 What the models leave out
-----------------------------

The models run at the sizes above rather than the slice's 4 banks, 64
queues, 64 entries per bank and 8 commit credits, and replace round-robin
choices by any choice. The message model applies grants, releases and flips
in the bank at once, returns a line in the step of its grant, keeps at most
one ready event per bank on its way, and leaves out the ingress buffer, D2H
and bank snoop credits, the bias-cache set geometry (refusal is a free
choice), ``cfg_snoop_all``, resets and byte enables. It allows any grant
order that keeps queue and line order, so consecutive grants change nothing
in it.

The pipeline model cuts the look-ahead to two nodes, so the read of rule 2
in section 6.2.5 starts only while the look-ahead is empty (at most one node,
the successor, in place of at most three). It leaves out the commit credits,
the grant tickets and the release flag, so a release is sent in every cycle
in which its conditions hold and the bank ignores it unless the head is held.
It holds one next row and one skip row per node in place of the byte lanes
of the two files, frees an entry at edge G + 5 and takes a queue's grants in
flight from the grant, read, return and commit registers. Snoop ids and the
ingress buffer are left out, and a snoop response is a free choice for a
waiting entry.

The model reads the marked-bank rule of review finding 19 as follows. A bank
whose head candidate could be granted is marked when a successor candidate
of another bank is granted in its place, the mark stands until that bank is
granted, and while a mark stands no successor pick is made and a marked bank
with a candidate that may be granted is granted first. The model shows that
the rule breaks no property. It does not bound a head's wait, which is left
to the bench case of finding 19.

A reset is one step from any state to the state after ``rst_n``, with the
registers that have no reset keeping their values: ``look_queue`` always, and
``look_last`` when the rule of counterexample 6 is switched off. The banks'
reset one edge after the top's and the bias-cache clear are not modelled.
The reset run's liveness proof is empty, because a reset frees every entry.

Flips, line match and host bias run only at banks of 2 and 1 entries. A run
with all three at 2 banks of 2 entries, as review finding 18 asks, was not
made, because the run without them at that size already holds about as many
states as the run with them at banks of 2 and 1 entries. The failure of
finding 17 needs five nodes and shows at banks of 3 and 2 entries. With every
rule in place the model at that size (``iwt_pipeline_queues`` with
``BANK0=3 BANK1=2 LINES=2``) explored all 12,718,530 states in 1059 s on 3
threads and found no error, but its cover of two waiting lines cannot be hit
with three entries in a bank, so the run stopped before its liveness proof.
That proof would take the run past its limit, so the size is not a
``make model`` run.
Two waiting lines need four entries in one bank, which the pipeline model
reaches with one queue. A grant held back by either rule of the buffer model
needs a stream of grants into one bank behind a waiting line, and the full
case with a write arriving needs six entries, so both are reached only by
the bank port model, at 6 and 7 entries.

The same-cycle grant and match bypass of section 5.3 is used, because a
grant's read can take the SRAM edge of a same-line write (section 4.2).

The models assume that the host may cache a page's lines from the completion
of a flip to host bias until a flip to device bias starts, and that software
flushes the host's copies before it flips a page to device bias.

10. Floorplan
=============

10.1 Bank
---------

The bank's outline follows from its first synthesis at 64 tracker entries:
3,717 um2 of cells, 421 um2 more once every flop is a scan flop, about 45 um2
of taps and 4,263 um2 of macros are 56% of a core of 124.2 by 121.5 um, in a
die of 126.36 by 123.66 um. Every port is on the north edge, which faces the
spine at the top: ``ing_`` pins on the west half, ``ret_`` pins on the east
half, ``clk`` at the middle and the narrow groups between, on M3 and M5 in
turn. The line SRAMs stand in the two southern corners with their pins
facing the central data-path column. The bias cache lines the west edge and
the byte-enable and tag SRAMs the east edge, all with pins facing inward.
Rows stop 2.16 um beside and 1.08 um above and below every macro. Cells in
the north-west corner, where the ingress address, byte-enable and low data
pins meet their input registers, are held to 40% density over 32 by 18 um,
because global routing overflowed there once scan was in. The bank's
synthesis with the write buffer of section 5.8 gives 30,030 cells and
4,271 um2 of cells with 6,985 flops, which are about 509 um2 more as scan
flops. With the taps and macros that is 9,088 um2, 60% of the core above, and
a core of 128.8 by 126.0 um holds it at 56%, about 4.5 um more in each
direction.

10.2 Top
--------

The top is a near-square die with the four banks in its quadrants: banks 0
and 1 in the south, placed R0, and banks 2 and 3 in the north, placed MX, so
that every bank's port edge faces the spine. The core is two banks and a
160 um vertical channel wide and two banks and a 190 um horizontal spine
high, 422.0 by 446.6 um in a die of 424.2 by 448.7 um, an aspect of 1.06.
Ingress stands at the spine's west end beside the ``d2h_`` pins and the
commit unit at its east end beside the ``cmt_`` pins, with the order unit
at the centre of the cross. The two register files bound a band of 130 um at
the spine's middle, one in each half of the band, so that no vertical cut
crosses both, and each stands at one end of the order unit's fence with its
pin edge facing into the unit: the file of banks 2 and 3 at the west end,
that of banks 0 and 1 at the east end. The snoop arbiter is at the
channel's north end beside the ``snp_`` pins, and the configuration block
at its south end beside the ``cfg_`` pins. ``clk`` enters on M7 at the
middle of the channel's south edge, straight below the clock root at the
centre of the cross, with the configuration pins west of it and the reset
and scan pins east of it. Standard cells are placed only in the cross,
which has rows throughout, because the 80 ps transition limit needs
repeaters on every long net.
The cross holds 118,129 um2 of rows, and the synthesized top's 11,869 um2
of cells and taps fill 10.0% of them (run 56's floorplan). Because the spine
and channel are sized by routing rather than by cell area, that figure is
the top's starting utilization target, held within 2% by the cell check.

The spine and the channel are sized from the routing demand through the
centre of the cross. About 1,300 long nets cross the channel along the
spine: the 512-bit line with its byte enables, address and tag from ingress
to the two east banks, and the returns of the two west banks to the commit
unit, about 640 nets each. Horizontal tracks on M4 and M6 (48 and 64 nm)
give 36.5 tracks per um, 27.3 after the router's 25% adjustment, while M2
serves the cells' pins. The order unit's fence is about 126 um high, so a
190 um spine leaves about 64 um above and below it, about 1,750 tracks, for
the 1,300 through nets. The channel carries only the snoop and configuration buses
between the banks, about 100 nets each, so its width is set by the order
unit. The unit and its flip sequencer hold 5,653 um2 of cells in the top's
synthesis with consecutive grants (``make top-synth``, its ``synth_stat``
report), and about 5,990 um2 once their flops are scan flops. With the
two register files they need about 19,300 um2 at the fence density of 0.32,
so the fence is about 151 um across at its 126 um height, inside the
channel. The exact width is computed at the floorplan from the netlist's
cells by the same rule (``flow/iwt_top/order_area.tcl``).

The 120 um channel was sized for the order unit of run 50, whose fence
held 4,310 um2 of cells with the flip sequencer and was 156 um across. The
channel held all of that fence but
18 um at each end, so the through nets passed above and below the unit and
none of its cells stood in front of a bank's port edge. With the present order unit that outline left 12,698 congestion markers
after 15 rounds of the placed top's global route, against 280 for a 160 um
channel with an 85 um band, whose fence of about 179 um reaches about 10 um
past the channel at each end and leaves 32 um above and below it for the
through nets (run 52). Placed again with the snoop arbiter's change, that
outline overflowed by 678 in global routing, almost all on the order unit's
own nets inside its fence (run 54), and by 601 with the fence inside the
channel on a 105 um band and a 170 um spine (run 55). The unit's own wiring
at the fence density of 0.40 was the cause, so the fence was spread to
0.32 on a 130 um band and a 190 um spine, which overflowed by 2 (run 56).
That is the outline now. The table
below gives the global-routing overflow of the placed top for the outlines
that were tried with the order unit of run 50 (run 47).

======================= ======= ========= ================== ==========
Outline                 Aspect  Die (um)  Fence (um)         Overflow
======================= ======= ========= ================== ==========
150 um spine, 20 um     1.45    275 x 400 156 x 71           447
channel (run 29)
100 um spine, 100 um    1.01    355 x 350 129 x 86           27,409
channel
130 um spine, 110 um    1.04    365 x 380 76 x 146           1,000
channel, files in it
150 um spine, 120 um    1.07    375 x 400 156 x 71           2
channel
======================= ======= ========= ================== ==========

With a 100 um spine the overflow lay at the fence's ends, where the
register files stood against the banks' corners, and with the fence turned
upright into the channel it lay at the north file beside bank 2's port
edge.

The order unit holds 47,664 of the top's 73,603 cells and 4,322 of its
15,152 flops, because its compares against the four banks' ready events,
the state of 64 queues and the grant and release picks all reach every
queue in one cycle. With buffers and ties aside the top has 66,211 cells
(run 58's synthesis), against the 104,000 planned and 156,000 allowed by
sign-off's size check. Placed freely, the unit is
spread along the spine among the ingress and commit datapaths, and its
worst path carries 30 repeaters. It is therefore synthesized as a module of
its own, with the flip sequencer whose broadcast register starts its event
compare, and both are fenced during global placement in a box as high as
the band between the register files and centred on the channel, sized for a
cell density of 0.32. The
fence is removed before legalisation, because repair buffers on nets through
it belong to no group.

The first top synthesis is about three times the estimate of 18,000 cells
in the Statement of Work, section Size estimates. The top then held 13,338
flops, most of
them in the six-line ingress buffer, the seven-line commit buffer and the
port and pipeline registers of the 512-bit line, and its first synthesis
gives 55,071 cells and 8,134 um2 of standard cells. Sign-off then allowed
1.5 times the planned 36,000 logic cells, buffers and ties aside, so the top
could hold 54,000. With the registered update bit of each queue and the load
enables of the commit and ingress port registers the top synthesized to
53,787, and registered pick requests or event matches in the order unit,
about 2,200 cells each, did not fit. With each queue's candidate bit
registered as well the top synthesizes to 52,243 (sign-off's size check,
run 25), and with the commit port's select in place of its port register
to 50,289 (run 34). Placed with scan,
the top holds about 94,000 cells and 13,500 um2, and on a cross of a 75 um
spine and a 14 um channel (60.5% full) global routing overflowed by 361,184
over the whole cross. The spine and the channel were therefore widened to
150 and 20 um, which gives a cross of 45,810 um2, 31.8% full after placement
at a placement density of 0.36, and an overflow of 13,063. That die was
274.91 by 399.60 um, an aspect of 1.45. Most of the remaining overflow lay
over the register files, which then stood beside the channel inside the
fence, so that every track on M1 to M4 across them was lost to the unit's
own nets (13,514 in run 26); with the files at the fence's ends the
overflow of the placed top fell to 447 at the same placed slack (run 29).
Its routing violations all lay over the fence, which then reached 68 um
into the spine on either side of the channel, and the channel was widened
to 120 um for the near-square die above.

11. Clocks, Power and Layers
============================

The core clock root is at the centre of the cross, and each bank's ``clk``
pin, at the middle of its port edge, is reached by a balanced trunk. Clock
nets above the leaf level are routed on the grade's clock layers
(section 2.4). The insertion delay limit is 595 ps for ``clk`` and
710 ps for ``cfg_clk``, and skew is held within 100 ps across both levels.

The latency of ``clk`` is budgeted at SS in ``func_aged`` as the table
below gives. The port's pin stands on the channel's south edge straight
below the root, 198 um away, so the first share is set by that run. The
banks' registers see the trunk and the bank's own tree, and the top's
registers are matched to them, so the top's register tree may take from the
root what the branch and the bank's tree take together.

=============================== ======== =====================================
Stage                           Budget   Built as
=============================== ======== =====================================
port to root                    140 ps   a BUFx24 at the port and two more to
                                         the root on M7
root to each bank's ``clk`` pin 150 ps   a branch of two BUFx16f to each side
                                         on M6, a BUFx12f at each pin
bank's own tree                 260 ps   the bank's tree builder with SLVT
                                         buffers, a BUFx24 at the pin
                                         (section 10.1)
top's register tree from root   410 ps   the tree builder's SLVT trees,
                                         matched to the two rows above
margin                          45 ps
total to the latest register    595 ps
=============================== ======== =====================================

Before the tree is built, the banks' clock pins are taken off ``clk``, so
that the tree builder does not balance the top's registers against the
banks' own insertion delay, which cost run 44 about 300 ps of delay buffers
ahead of the register tree. The builder then builds and balances the
register trees and the gated trees below the clock gates as before. After
it, the builder's repeaters from the port to its root buffers are replaced
by the trunk of SLVT buffers (``flow/iwt_top/trunk.tcl``), which drives the
builder's root buffers from the root at the centre of the cross and the
four bank pins through the two branches, balanced by the die's symmetry.
The side whose registers are early then gets delay buffers, one at a time,
until the median arrival of the top's registers and the banks' registers,
taken as the bank pin's arrival plus the mean of the bank view's shortest
and longest clock tree paths, lie nearest. Run 48 gives the figures.

The bank's tree is built in SLVT buffers and gates. A BUFx24 at the
``clk`` pin takes the port's whole load and drives the tree builder's
roots and the clock gates of the three large gated branches (``b0_clk``,
``b1_clk`` and the return clock, about 650 registers each) directly. The
tree builder's own delay buffers are taken out, and each branch off the
port buffer gets delay buffers at its head until its latest register comes
within one buffer of the bank's latest. Each SRAM gets a buffer of its own,
fed two levels above the leaf of its nearest flop, because an SRAM clock
pin loads as much as 40 flops. Clock buffers are sized against a 50 ps
slew on the placement's estimate, and again on the extracted wires in the
ECO stage, since timing repair passes over clock nets. Every net of the
tree above the leaf level is routed again on M5 and M6 alone after global
routing, because the global router drops a clock wire to a lower layer
wherever the clock layers have no free track, as in the rows under the M6
straps.

The SRAM and register
file clock pins are taken off the clock before the tree is built and each is
then connected to the leaf net of its nearest register, so that the memories
are clocked with the registers they exchange data with, not on a separate
macro tree. The ``cfg_clk`` divider gate is taken off ``clk`` in the same
way and then connected to the net of the ``clk`` tree whose arrival, with the
gate and the ``cfg_clk`` tree below it, brings the ``cfg_clk`` registers
nearest the median arrival of the ``clk`` registers, so that the paths
between the two clocks see about equal latency at both ends. ``cfg_clk``
therefore reaches its registers at about the median of ``clk``, well within
its 710 ps.

Banks route signals on M1 to M6 and carry their supply straps on M5 and M6,
with block pins on M6. The top routes signals on M1 to M7 and carries its
supply mesh on M8 and M9, reaching each bank's M6 pins through M7. The
supply bumps stand 40 um apart for each rail and are the IR sources. The 2%
static IR-drop limit is shared as 0.5% inside a bank and 1.5% at the top,
taking 6 mW for each line SRAM and 3 mW for each other macro.

12. Test
========

12.1 Scan
---------

Every flop is a scan flop, in eight chains per bank and eight at the top,
and each top chain passes through one chain of each bank. Scan ports stand
in the RTL of both levels, and the chains are stitched by location after
placement. Clock gates take ``scan_en`` as their test enable, so every gate
is open during shift, and the ``cfg_clk`` divider gate is open too, so the
configuration registers shift on ``clk``.

Every flop is replaced by its scan twin (``SDFH``) at the floorplan, so that
its area is placed, and the chains are stitched by location after the first
placement. The flops are ordered along a closed space-filling curve that
starts at the ``scan_in`` pins and is cut into eight equal pieces, with the
flops of one gated clock kept together where a piece allows. At the top the
RTL joins chain N of the four banks from ``scan_in[N]`` in the order bank 0,
2, 3 and 1, clockwise from the south-west. The stitching keeps those nets
and puts the top's piece N between bank 1 and ``scan_out[N]``, so every
bank's scan inputs are the same in the RTL, the synthesized netlist and the
layout, and the logic checks compare them. A lockup latch (``DLLx1``, open
while its clock is low) is placed wherever a chain passes from one clock
net to another, which includes the step from bank 1 into the top's flops.
From bank to bank a chain takes no latch, because a bank's ``scan_out``
follows ``clk`` by about 210 ps at the fast corner and its ``scan_in`` needs
about 90 ps of hold. A chain ends on its last flop or bank, because a latch
ahead of ``scan_out`` would launch it half a cycle late in functional mode.
The scan flops have an inverting output only, so a chain inverts once for
each flop in it.

In the flow's own mode ``scan_en`` is left free, so that the hold repair sees
the shift paths. The paths into a scan input, a lockup latch, a bank's scan
input or ``scan_out`` are then given nine periods of setup in the flow's
repairs, which matches the 10 ns shift clock of the sign-off modes. The
sign-off constraints carry no such exception.

Hold is repaired with the kit's delay cells HB1xp67 to HB4xp67, which the
platform's dont-use list bars with its weak cells and which the flow frees
for hold repair alone. HB4xp67 gives 38.5 ps at FF for 0.102 um2, where a
BUFx2 gives 14.4 ps for 0.073 um2, so the bank's inputs, which are timed for
hold from the mean clock arrival, take about a third as many cells under
the port row (run 57). The bank repairs hold to 10 ps past zero through
global routing and to 5 ps in each of the two passes of its ECO stage on
the routed database.

12.2 Bench cases for consecutive grants
---------------------------------------

The cases below check consecutive grants and the write buffer. A scoreboard
checks every byte that leaves the commit port, queue order and line order in
every case, and the assertions of sections 5.8 and 6.2 run throughout. Every
case of the existing runs keeps its result.

=== ============================= ========================================================== ===============================================
No. Case                          Stimulus                                                   Result
=== ============================= ========================================================== ===============================================
1   one queue                     the DMA ring of 2,048 lines in queue 9 at one write per    ``single_queue_writes_per_kcycle`` 1000 over
                                  cycle, measured from 300 cycles after the start            10,000 cycles
2   two to four queues            the same ring with queue = line index modulo 2, 3 and 4    1000 per 1000 cycles for each, over 10,000
                                                                                             cycles
3   random lines in one queue     random lines and byte enables in one queue at one write    rate reported, every byte checked
                                  per cycle
4   enqueue around grants         queue B granted in consecutive cycles for 24 writes;       queue order of both, no node of A granted as
                                  queue A gets one write at each offset 0 to 11 into B's     B's and no node of B lost
                                  stream and a second at each 0 to 14 cycles after it
5   flip in consecutive grants    a one-queue stream over two pages; a flip of one page to   every write commits once in order; writes
                                  host bias, broadcast at each of 12 consecutive grant       granted at the two edges before the broadcast
                                  cycles, then back to device bias                           commit without a snoop and are waited for;
                                                                                             the successor picked in the cycle before the
                                                                                             broadcast is not granted before the last
                                                                                             ``flp_done``; held writes commit after their
                                                                                             own snoop
6   one bank, backpressure        one queue, every line in bank 0, ``cmt_ready`` low until   500 per 1000 cycles over 2,000 cycles from 100
                                  the 64 entries and the commit buffer are full, then high   cycles after the release
7   entry reuse                   one queue into bank 0 at one write per cycle, so that      no read of a waiting entry and no entry freed
                                  every freed entry is allocated again at once while lines   while its write waits (assertions)
                                  wait in the buffer
8   reset with waiting lines      ``rst_n`` for 4 to 6 cycles while two lines wait in bank   ``waiting_valid`` and ``model_count`` clear after
                                  0, the look-ahead holds four nodes, a current row is in    the reset; every later byte checked
                                  flight and a successor candidate is loaded; then writes
                                  to the same entries in the queue that held the
                                  look-ahead, the first in the cycle after the first credit
9   latency                       the isolated writes of the latency run, then pairs and     ``device_latency_cycles`` 13; the first write of
                                  bursts of three one cycle apart into an idle queue         each pair or burst at most 14; every position
                                                                                             reported
10  full buffer                   two lines waiting in one bank while a third write          the bank not granted at that edge; the model
                                  arrives, with a ready candidate in that bank               equal to the buffer in every cycle
11  same-line write in a read     a write to the line of an entry whose grant read takes     no predecessor for the new write; it commits
    edge                          the new write's SRAM edge                                  after the old one and the line ends with its data
12  moving look-ahead             two queues in runs of 1 to 6 consecutive grants each, a    queue order; the late row fills only the pending
                                  row arriving for the queue that has just lost the          successor of its own queue
                                  look-ahead
13  reused tail predecessor       a queue's tail predecessor granted and its entry reused    no skip row written for a node of another queue
                                  by another queue before the next enqueue into the first    (assertion)
14  move on a row or enqueue edge queue A, holding one or two writes and getting more        queue order; every ``look_node`` belongs to
                                  after, granted at offsets -2 to +3 around each row         ``look_queue`` (assertion)
                                  arrival of a streaming queue B, with and without an
                                  enqueue into B in the grant cycle
15  stream in bank order          queue B streams lines whose banks run 0, 1, 2, 3, 0 at one ``bank_order_single_queue_writes_per_kcycle``
                                  write per cycle, alone and while queue A gets one write    1000; A granted within the bound of section 6.2.2
                                  in each bank at several offsets into B's stream
16  picker rotation               in each bank in turn, eight queues (one in each group of   the turns repeat one order of all eight queues
                                  eight queue numbers) with four lines each, sent while      while every queue still holds a line; a head
                                  fillers in another bank hold the eight commit credits,     and the successor granted behind it are one turn
                                  then ``cmt_ready`` high
=== ============================= ========================================================== ===============================================

Each case runs as part of a bench run, listed below with its checks and
figures. The sign-off bench observes the ports alone, so the checks that read
the write buffers, the flip messages at the banks or ``model_count`` are made
by probes that ``tests/test_consecutive_grants.py`` binds into the bench
(``tests/iwt_probe.sv``, ``tests/iwt_model_probe.sv`` and
``tests/iwt_reset_probe.sv``). A figure that needs
a queue granted in consecutive cycles or a line waiting in a buffer is held
there to the least value that shows that the stimulus took place.

=== ============ ====================================================================================
No. Run          Checks and figures
=== ============ ====================================================================================
1   workload     ``single_queue_writes_per_kcycle`` over ``single_queue_window_cycles``
2   workload     ``two_queue_writes_per_kcycle``, ``three_queue_writes_per_kcycle`` and
                 ``four_queue_writes_per_kcycle``, each over its own ``*_window_cycles``
3   random       ``random_single_queue_writes_per_kcycle``, and ``random_writes_per_kcycle`` for
                 random lines in all 64 queues
4   lists        every pair of 0 to 11 and 0 to 14 cycles reached; ``stream_beside_enqueue_run``, B's
                 grants in consecutive cycles before A's first grant
5   flip         no write granted before the flip's gap in the commits sends a snoop request after
                 the flip starts; ``flip_stream_positions``, the runs of 1 to 12 consecutive grants
                 met by a broadcast; probe: no grant at the banks from the cycle after ``flp_valid``
                 to the cycle after the last ``flp_done``
6   onebank      ``onebank_release_writes_per_kcycle``
7   onebank      the bank's assertions; probe: no write arrives for an entry whose line waits, and
                 ``buffer_arrivals_while_waiting``
8   resets       ``rst_n`` low for 4 to 6 cycles; probes: ``waiting_valid`` clear at the edge after a
                 reset edge, ``buffer_resets_one_waiting`` and ``buffer_resets_two_waiting``, and the
                 resets that meet a full look-ahead, a current row read and a successor candidate
9   latency      ``device_latency_cycles``, and the pair and burst latencies of finding 21
10  onebank      the bank's assertions; probes: ``buffer_arrivals_two_waiting``, and ``model_count``
                 against the ``waiting_valid`` bits two cycles later
11  onebank      W2 sent 3 to 8 cycles after W1 in each bank; probe: ``buffer_same_line_read_edges``
12  lists        ``queue_turns_longest_run``, the longest run of one queue's consecutive grants
13  lists        the second queue's stream through the reused entry's rows, by the scoreboard
16  onebank      ``onebank_picker_turns``, the turns judged over the four banks (68)
=== ============ ====================================================================================
