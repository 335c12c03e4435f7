=================================
Run 16: Top with the Local Update
=================================

The order unit now registers its grant decision, and each queue applies
its own update from those registers one edge later (datasheet, section 6.2):
the per-bank grant bit and the queue's own candidate bit select the queue's
next state, where run 15 sent the grant's one-hot to all 64 queues in the
cycle that decided it. The link-row read of the new head starts at the
grant, so the read-port wait is gone, and a head named by a ready event is
taken ahead of the round-robin picker. The latency stays 13 cycles. The top
was synthesized and placed on the widened cross of run 15, in a build folder
of its own (``make top-place top-timing``), against the routed bank's views.

========================= ================ ================
Figure                    Run 15           Run 16
========================= ================ ================
top cells at synthesis    58,170           55,225
order unit at synthesis   34,332           31,387
standard cells placed     98,587           96,110
standard-cell area (um2)  13,828.8         13,678.3
cross utilization         31.8%            31.5%
placed WNS (ps)           -498.5           -429.0
placed TNS (ps)           -375,540         -104,876
placed hold (ps)          +18.9            +18.6
========================= ================ ================

The queue registers are off the worst paths. The worst path now starts at
the registered grant bit of a bank and runs through its buffer tree to the
64 queues' update select, the round-robin picker and the encoder of the
picked queue number into a candidate register:

.. code-block:: text

   Startpoint: u_order/granted_bank[3]$_SDFF_PN0_
   Endpoint: u_order/candidate_queue[2][3]$_DFF_P_
     66.3   66.3 v u_order/granted_bank[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    ...
     22.9  364.8 v u_order/_35630_/Y (AOI22x1_ASAP7_75t_R)
    ...
     90.8 1400.7 v u_order/_46594_/Y (OR3x4_ASAP7_75t_R)
     37.8 1478.4 v wire1735/Y (BUFx4f_ASAP7_75t_L)
   -429.0   slack (VIOLATED)

A pending queue offers its successor to the picker in the update cycle, so
the pick still depends on the grant of the cycle before. The fence is
157.3 um wide, and a third of the path is repeaters on the grant bit and on
the picker's wires. The next step is a successor offer that is registered at
the grant, or a narrower order band. Setup repair still does not run at the
top (run 13). This placement was not taken further: the routed top of this
pass is run 15's.
