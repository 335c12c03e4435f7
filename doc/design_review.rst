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
Findings 13, 15 and 16 were already handled by rules of the datasheet, and
finding 14 is still open.

2. Findings
===========

The findings and their dispositions are listed below.

=== =================================================== ======== ==================================================== ==============================================
No. Failing case                                        Severity Fix                                                  Covered by
=== =================================================== ======== ==================================================== ==============================================
1   Six device-bias writes in a row to one bank fill a  high     Writes reach the SRAMs a fixed time after            bench ``test=onebank`` (full rate into one
    two-line write buffer while grant reads take the             allocation; the order unit grants a bank only when   bank, every byte scoreboarded) and
    single SRAM port, and the sixth write is lost.               the read falls in a cycle without a write. No write  ``test=random`` (rate reported)
                                                                 buffer remains; one bank serves 0.5 lines per cycle.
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
14  Sequential lines in one ordering queue at one per   high     Open. The order unit never grants a queue in two     ``tests/test_single_queue.py`` (expected to
    cycle: the read of each line meets the SRAM write            consecutive cycles and refills the successor from a  fail, 442.5 writes per kcycle against 1000),
    of a later line in the same bank, queue order                register file, so one queue commits less than half   listed in ``signoff/pending``
    allows no other grant, and the rate stays below              a line per cycle. A bank write buffer and a deeper
    one write per cycle.                                         successor prefetch are not built.
15  Snoop credits pulsed in the first cycles after      high     Credits pass two registers without reset, as many    bench ``test=resets`` (``credits_after_reset``:
    ``rst_n`` rises reach a counter still in reset and           as the reset tree puts between ``rst_n`` and the     k = 1 and 2 credits pulsed from the first
    are lost, so host-bias writes hang.                          core reset, so a pulse in the first cycle after      cycle after ``rst_n``, from idle and in
                                                                 ``rst_n`` rises is counted.                          mid-traffic)
16  Queue A (head), B (successor and tail); C is        high     An enqueue is applied to the queue as that cycle's   bench ``test=lists`` (``three_write_queues``:
    enqueued and overwrites B in the successor                   grant leaves it: an empty queue loads the head, a    every gap pair 0 to 10 with A blocked, and B
    register. With A alone granted in the cycle that             queue left with only its head loads the successor,   or C enqueued -4 to +16 cycles around A's
    enqueues B, B lands in the successor and the head            and otherwise only the old tail's link row is        grant)
    has no valid node.                                           written.
=== =================================================== ======== ==================================================== ==============================================
