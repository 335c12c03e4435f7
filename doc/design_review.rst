==============================
Kunzite-IWT Plan Review Record
==============================

1. Scope
========

The plan was reviewed before design work against the Statement of Work:
Kunzite-IWT Long-Life Closure, by working concrete cases through it in four
areas: ordinary operation, limits, errors and mode changes, and budgets. Each
finding below was shown with a failing case, the plan was corrected, and the
test or run named in the last column covers it. Bench runs are named by their
plusargs (``test=NAME``), and flow runs by their record in ``runs/``.

Findings 13 to 16 came from a second reading of the plan once the RTL
existed. Each was run as the test in its row on the design as it stood.
Findings 13, 15 and 16 were already handled by rules of the datasheet.
Finding 14 is met by the order unit that grants one queue in consecutive
cycles, except for one queue into one bank, which stays open.

Findings 17 to 21 came from a review of the planned change that lets one
ordering queue be granted in consecutive cycles, with the look-ahead, the
next and skip link files and a write buffer in each bank. The review was
given the Statement of Work and the datasheet holding the change, and it
worked cases cycle by cycle through the written rules: enqueues into a
one-node queue around another queue's consecutive grants, a flip broadcast
while the head and the successor of the look-ahead queue are granted, one
queue into one bank behind a held ``cmt_ready``, entry reuse while a line
waits, ``rst_n`` with lines waiting, and the latency of an isolated write.
The list rules, the buffer model and the one-bank case were also run in a
small cycle model of the written rules with random enqueues, refusals and
ready times. Those cases held. The faults below lie where the parts meet and
in the plan's checks. The datasheet took the fixes of findings 17, 19, 20 and
21, and the order unit's RTL follows them. Finding 18 is open, because the
pipeline model was not extended before the RTL changed.

2. Findings
===========

The findings and their dispositions are listed below. The bench figures of
rows 1, 14 and 17 to 21 are from
``signoff run signoff/iwt_top.toml --only lock,design,bench`` on the
consecutive-grant order unit, which passes 15 of 15 bench runs, and the probe
checks from ``tests/test_consecutive_grants.py`` (26 of 26 passed). On the
same RTL the top's coverage run reaches 1335 of 1335 lines and 466 of 466
branches, and its mutant runs catch 28 of 30 and 19 of 20
(``--only coverage,mutants``). The surviving control mutant, a stuck-at-0 OR
in the pickers' index tree (``lowest_index``), is not yet caught by any bench
case.

=== =================================================== ======== ==================================================== ==============================================
No. Failing case                                        Severity Fix                                                  Covered by
=== =================================================== ======== ==================================================== ==============================================
1   Six device-bias writes in a row to one bank fill a  high     A write that meets a grant read waits in the bank's  bench ``test=onebank`` (full rate into one
    two-line write buffer while grant reads take the             write buffer of two lines, and the order unit's      bank, 500 writes per 1000 cycles, every byte
    single SRAM port, and the sixth write is lost.               model of each buffer refuses a grant that would meet scoreboarded, the bank asserting that no write
                                                                 two waiting lines and a new write, or a line at its  arrives while two lines wait and a read takes
                                                                 third edge (sections 4.2, 5.8 and 6.2.6). One bank   the edge, and the order unit comparing
                                                                 serves 0.5 lines per cycle.                          ``model_count`` with the waiting lines in
                                                                                                                      every cycle) and ``test=random`` (rate
                                                                                                                      reported)
2   Four D2H credits give 0.8 writes per cycle against  high     Six ingress entries and six credits; the interface   bench ``test=workload``
    a sender that registers the credit.                          document states the sender's latency.                (``device_writes_per_kcycle``)
3   Lowest-index priority links W3 to W1 when W1, W2,   high     A last-writer bit per entry, set on allocation and   bench ``test=sameline``
    W3 to one line take entries 3, 7, 5; W3 can then             cleared in the matched entry, so at most one entry
    commit before W2.                                            hits.
4   An enqueue behind a tail whose link row is read in  high     No valid bit in link rows; a node has a successor    bench ``test=lists``; pipeline model
    the same cycle returns the old row, so a node is             only when it is not the tail; an enqueue whose old   ``model/iwt_pipeline.m``
    lost or a stale successor is granted.                        tail is the head loads the successor register
                                                                 directly, and one in the cycle of its tail's grant
                                                                 starts that row's read.
5   With ``cmt_ready`` low a granted device-bias write  high     Only ungranted entries are held and classified       bench ``test=flip``; message model
    to page P waits in the commit buffer while a flip            again; a flip completes when every line granted      ``model/iwt_messages.m``
    of P to host bias completes.                                 before its broadcast has left the commit port.
6   A flip written during a core reset is answered      medium   The sequencer keeps its status on ``clk``; a flip    bench ``test=flip`` and ``test=resets``
    OKAY and lost; a ``cfg_rst_n`` in mid-flip shows             write gets SLVERR in reset, during the bias cache
    idle while the sequencer is busy.                            clear, or while a flip is busy.
7   Error counters on the divided clock count two       medium   Counters run on ``clk`` and saturate; a read of a    bench ``test=errors``
    events in consecutive cycles once and miss a pulse           ``clk``-domain register in reset gets SLVERR.
    in the other phase.
8   A 60 um spine leaves about 1,115 tracks at a        high     A 75 um spine with the two register files at its     top floorplan and global route run in
    register file against about 1,300 long nets.                 north and south sides, apart in x.                   ``runs/``, with congestion report and picture
9   636 D2H pins on one layer of a 60 um edge, and the  medium   Two pin layers at every crowded edge and the 75 um   pin placement of both levels, held by
    bank's port edge on one layer, do not fit.                   spine.                                               ``scripts/check_floorplan.py`` in CI
10  Macros count in utilization, so the planned bank    medium   Utilization is standard cells and macros over the    ``scripts/check_floorplan.py`` on the bank's
    outline gives 63%, not 56%.                                  core area; the outline follows from the first        floorplan
                                                                 synthesis.
11  An entry is held about 215 cycles, so 48 entries    medium   None to the sizing rule, which the requirements set  bench ``test=host`` (``host_writes_per_kcycle``
    give 0.89 writes per cycle against the stated 0.96.          from area. The datasheet derives the rate from the   against ``host_bound_per_kcycle``, at least 0.9)
                                                                 entry lifetime.
12  The kit's models OR each write into the row and     medium   Every wrapper's kit cell has its own simulation      ``tests/test_models.py`` (read after write,
    give the register file one address, so a bench               model, named for sign-off.                           overwrite, clear, same-edge read and write of a
    cannot see the bias clear or a same-cycle read and                                                                link row; fails on the kit's bias model), and
    write of a link row.                                                                                              the bench on the own models
13  A flip of page P to host bias is broadcast while    high     Grants stop from the broadcast cycle until the last  bench ``test=flip`` (``flip_sweep``: 140 flips at
    the order unit still sees a device-bias write to             bank's ``flp_done``, and ready bits are cleared at   offsets -4 to +23 cycles after a write to P,
    P ready. Granted after the bank marks it held, the           the broadcast. A bank marks entries four edges       under five ``cmt_ready`` patterns; every write
    write commits without a snoop or is lost.                    after it registers the flip, once any grant sent     to P that commits after the completion had a
                                                                 before the broadcast has arrived. The flip           snoop)
                                                                 completes when the lines granted before the
                                                                 broadcast have left the commit port.
14  Sequential lines in one ordering queue at one per   high     A successor pick at each grant, a four-node          bench cases 1, 2 and 15 of section 12.2 in
    cycle: the read of each line meets the SRAM write            look-ahead for the queue granted last, fed by the    ``test=workload``, held by
    of a later line in the same bank, queue order                next and skip link files, and a write buffer of two  ``tests/test_single_queue.py``
    allows no other grant, and the rate stays below              lines in each bank behind read priority (sections    (``single_queue_writes_per_kcycle`` 1000 over
    one write per cycle.                                         4.2, 5.8 and 6.2). One queue commits one write per   10,000 cycles, 446.6 before the change, and
                                                                 cycle. Still open: one queue into one bank commits   1000 for two to four queues and in bank
                                                                 491.0 writes per 1000 cycles after a release,        order), and case 3 in ``test=random`` (965.2
                                                                 against 500, because a successor candidate that the  reported). Case 6 in ``test=onebank`` gives
                                                                 bank's buffer model refuses is dropped and its queue 491.0, expected to fail and listed in
                                                                 offers its new head only in the next pick (section   ``signoff/pending``
                                                                 6.2.6).
15  Snoop credits pulsed in the first cycles after      high     Credits pass two registers without reset, as many    bench ``test=resets`` (``credits_after_reset``:
    ``rst_n`` rises reach a counter still in reset and           as the reset tree puts between ``rst_n`` and the     k = 1 and 2 credits pulsed from the first
    are lost, so host-bias writes hang.                          core reset, so a pulse in the first cycle after      cycle after ``rst_n``, from idle and in
                                                                 ``rst_n`` rises is counted.                          mid-traffic)
16  Queue A (head), B (successor and tail); C is        high     An enqueue is applied to the queue as that cycle's   bench ``test=lists`` (``three_write_queues``:
    enqueued and overwrites B in the successor                   grant leaves it: an empty queue loads the head, a    every gap pair 0 to 10 with A blocked, and B
    register. With A alone granted in the cycle that             queue left with only its head loads the successor,   or C enqueued -4 to +16 cycles around A's
    enqueues B, B lands in the successor and the head            and otherwise only the old tail's link row is        grant)
    has no valid node.                                           written.
17  Queue B streams with the look-ahead, and a current  high     At an edge where the look-ahead moves,               bench case 14 of section 12.2 in
    row of B (b4, b5) arrives in the cycle in which A's          ``look_queue``, ``look_count`` and ``look_last``     ``test=lists`` (A granted at offsets -2 to +3
    head is granted. The move clears ``look_count`` at           take the move's values alone. A row that arrives in  around each row arrival of a streaming B, with
    that edge while the row rule places b4 and b5 in             that cycle counts as not current and fills only its  and without an enqueue into B), with the order
    the look-ahead, so if the row wins, A's update               own queue's pending successor. An enqueue into the   unit's list shadow asserting that every
    takes b4 as its successor and grants it as A's               old look-ahead queue writes its rows, or its own     ``look_node`` holds its place in
    write, ahead of B's b2 and b3. Likewise, when D's            head or successor register, and leaves ``look_last`` ``look_queue``. The pipeline model does not
    head d0 is granted while its successor d1 is its             alone. The old queue's update still takes            cover it (finding 18)
    tail, an enqueue into C, the look-ahead queue until          ``look_node[0]`` into its successor. Section 6.2.4
    that edge, that writes rows only clears                      states this precedence.
    ``look_last`` after the move set it. d2, enqueued
    next, becomes D's successor, rule 2 reads the rows
    of the tail d2, and their stale next byte is
    granted as D's write.
18  The change alters the ordering pipeline (successor  high     Open. ``iwt_pipeline`` predates consecutive grants.  ``make model`` checks the earlier pipeline
    pick, look-ahead with its queue number and                   It has one link file and each queue's head,          only (section 9.1). The change rests on the
    currency, skip rows, tail predecessor, buffer                successor and tail registers, and it asserts that no bench cases of section 12.2 and the order
    model), but section 9.3 lets the RTL go ahead with           queue is granted in two consecutive cycles. It has   unit's assertions
    the bench cases of section 12.2 alone. The                   no successor pick, look-ahead, skip rows, tail
    Statement of Work requires the pipeline model                predecessor, buffer model or flips. The order unit's
    first, and finding 17 is the kind of fault that              RTL was changed with the bench cases of section 12.2
    such a model finds. Section 9.3 also asks the model          alone, as section 9.3 states.
    for a flip case while it lists flips as left out of
    it.
19  Queue B streams lines whose banks run 0, 1, 2, 3, 0 medium   A bank whose head candidate loses to a successor     bench case 15 of section 12.2 in
    and so on (lines 0, 1, 2, 3, 5, 4, 7, 6, 10, 11, 8,          candidate is marked. While a mark stands no          ``test=workload``, held by
    9, 15, 14, 13, 12 of each kilobyte). Each successor          successor pick is made and the marked bank comes     ``tests/test_single_queue.py`` (B alone at
    pick lands in the bank after the last grant, which           first in the rotation, so a waiting head is granted  ``bank_order_single_queue_writes_per_kcycle``
    the grant rotation takes first, so queue A's ready           within a few cycles of its first loss. One queue     1000, and A's head granted after at most 4
    write in bank 2 is either displaced from its picker          alone meets no other candidate and keeps one write   edges, ``bank_order_wait_edges``, against the
    or passed over in every cycle. In a cycle model of           per cycle. Section 6.2.2 states the bound.           bound of 8, where the order unit before the
    the rules it was granted only when B's stream of                                                                  change gave 496.2 and 9). Case 1 still gives
    395 writes ended, more than 380 cycles late.                                                                      1000
20  Bench case 8 holds ``rst_n`` low for 1 to 4 cycles, medium   Hold ``rst_n`` low for 4 to 6 cycles, asserted while bench case 8 of section 12.2 in
    but the Interface Specification, section 6.1,                two lines wait in bank 0, the look-ahead holds four  ``test=resets``, held by
    requires at least four, because the banks take               nodes, a current row is in flight and a successor    ``tests/test_consecutive_grants.py``
    their reset one edge after the top. Pulses of 1 to           candidate is loaded. After the reset, writes reuse   (``rst_n`` low for 4 to 6 cycles, resets met
    3 cycles test behaviour that is not specified. The           the same entries in the queue that held the          with one and with two lines waiting, with a
    case also resets none of the order-unit state of             look-ahead, the first in the cycle after the first   full look-ahead, a current row read and a
    the change: look-ahead nodes, a current row in               credit. Section 6.2 states that ``rst_n`` clears     successor candidate, ``waiting_valid`` clear
    flight, a successor candidate and a non-zero buffer          ``look_count``, the read stages, the candidates and  at the edge after each reset, and every later
    model.                                                       the model.                                           byte checked by the scoreboard)
21  Two writes one cycle apart into an idle queue. The  medium   Rules 2 and 3 and the pick in the update cycle take  bench case 9 of section 12.2 in
    second one's event arrives in the grant cycle of             the successor's node ready bit and the event copies, ``test=latency`` (``device_latency_cycles``
    the first, but rule 3 of the successor pick needs            as rule 1 does for ``look_node[0]``, which brings    13, pairs 13 and 13, bursts of three 13, 14
    the successor's ready bit, which events never set,           both writes of the pair to 13 cycles. Section 8.4    and 15, where the order unit before the change
    so the second write is granted three cycles later            then states how the limit is read for longer bursts, gave 13 and 15, and 13, 15 and 16). Section
    and reaches the commit port 15 cycles after the D2H          whose third and later writes still take 15 cycles.   8.4 reads the limit for the later writes of a
    port, against 14. Section 8.4 counts this as queue                                                                burst
    contention, although the write waits on no
    resource. The lag predates the change.
=== =================================================== ======== ==================================================== ==============================================
