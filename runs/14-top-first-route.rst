=================================
Run 14: Top First Global Route
=================================

Run 13's placement was taken through the clock tree and global routing
against the timing views of the routed bank (run 12), with no timing repair
(``flow/iwt_top/no_repair.tcl``). The views' LEF was kept from the placed
bank, because the placement had been made against it. The clock nets lost
the tree's double-spacing rule before global routing (``flow/iwt_top/global_route.tcl``):
in run 13 each pass over the overflow dropped the rule from a few nets and
began its rounds again, fifteen times. With three rounds and eight threads
the global route then took 20 minutes, 5 of them in the router itself.

Global routing
--------------

The route overflowed on every layer, and over the whole cross, not only over
the order unit's fence:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              638739        543574           85.10%            15 /  1 / 131765
   M3              892295        706616           79.19%             2 / 13 / 52790
   M4              673458        527093           78.27%            14 /  1 / 94021
   M5              661416        440486           66.60%             2 /  9 / 23398
   M6              422899        279132           66.00%            10 /  1 / 45429
   M7              431322        195471           45.32%             1 /  8 / 13781
   Total          3720129       2692372           72.37%            44 / 33 / 361184
   [INFO GRT-0018] Total wirelength: 1833448 um

Binned in 25 um squares, the first 20,000 congestion markers lie between
x = 75 and 225 um and y = 75 and 225 um, that is along the spine from the
ingress end to the commit end and up and down the channel, with 2,000 to
4,900 tracks of overflow in each square.

The cross was sized for a top of about 18,000 cells (Statement of Work:
Kunzite-IWT Long-Life Closure, section Size estimates). The top holds about
94,000 after placement, at 60.5% of a 75 um spine and a 14 um channel, and
its wiring needs more tracks than the cross has. The detailed route of this
database was started and stopped after its pin access, since its first
round alone would have had to resolve the overflow of the whole cross.

Timing
------

The flow's own figures, with propagated clocks and no repair:

=================== ============ ============== ==============
Stage               WNS (ps)     TNS (ps)       Hold (ps)
=================== ============ ============== ==============
clock tree          -764.6       -893,412       -1,236.2
global route        -870.6       -4,488,238     -9,727.5
=================== ============ ============== ==============

The hold figures include the scan hops from ``clk`` into ``cfg_clk`` flops,
to which the common post-tree script gives a hold multicycle counted in
launch periods (run 13); they are not sign-off figures.

Fix
---

The spine was widened to 150 um and the channel to 20 um
(``flow/iwt_top/outline.tcl``), and the placement density lowered to 0.36
(``flow/iwt_top/place.mk``). The order unit keeps a 75 um band at the
spine's middle between its two register files, so that its fence stays as
compact as before (run 15).
