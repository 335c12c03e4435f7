==================================
Run 42: Top, Slew and Load Margins
==================================

The routed top of run 37 had 10,837 pins over the 80 ps slew limit at SS.
The bank met the same limit once its repair kept a fifth of the slew and
load limits spare (run 12), so run 42 gave the top the same margins
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20) and raised the hold-buffer
bound from 4% to 5% of the cells, past the knee that run 37 found. The
top was built from synthesis at commit 3276df0 on the bank's tree-stage
views of run 41 (``make top-grt BANK_VIEWS=build/flow-bank/abstract-cts``,
four threads up to the tree, eight for global routing).

Placement
---------

The margins made the placement's design repair buffer far more nets, and
the setup repair that follows could not recover the delay:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
       final |     +6.7% |    8911 |   46754 |         11172 |         0
   [INFO RSZ-0034] Found 12533 slew violations.
   [INFO RSZ-0038] Inserted 46754 buffers in 11172 nets.
          0* | ... | -547.489 |  -323337.6 |  -152238.0 |   1335 | u_order/candidate_any\[62\]$_SDFF_PN0_/D
       final | ... | -221.099 |   -42053.3 |    -4015.1 |    119 | u_order/candidate_any\[62\]$_SDFF_PN0_/D

Run 43 placed a netlist of the same RTL without the margins, on the same
views, and serves as the comparison. The two netlists differ only in how
synthesis names and maps the order unit's arrays (run 43), which adds 3%
of logic cells to run 43.

============================== ============ ============
Figure                         Run 42       Run 43
============================== ============ ============
slew and load margins          20%          none
slew misses before repair      12,533       10,664
buffers from design repair     46,754       38,386
setup repair start (ps)        -547.5       -190.0
placed WNS (ps)                -214.2       -9.3
placed TNS (ps)                -3,425.9     -9.3
standard cells                 110,186      103,889
standard-cell area (um2)       14,713.8     14,358.3
============================== ============ ============

Tree and global route
---------------------

The tree stage put in 5,694 hold buffers before it stopped at the 5%
bound, and left -25.8 ns of hold in all (run 37 stopped at 4,208 buffers
and -45.6 ns). Its worst endpoint was again the divider's phase register
behind ``cfg_phase``, at -195.1 ps.

Twenty rounds of global routing took 61.5 minutes and left 34,205
overflows on every layer, against run 37's 1,554, most of them on M2 and
M3:

.. code-block:: text

   M2             1259771        708868           56.27%            17 /  1 / 10812
   M3             1676528       1079575           64.39%             1 / 12 / 8214
   M4             1276156        579619           45.42%            11 /  0 / 5849
   M5             1240288        553779           44.65%             1 / 11 / 3987
   M6              791209        251062           31.73%            10 /  1 / 2874
   M7              801000        130242           16.26%             1 /  7 / 2469
   Total          7044952       3303145           46.89%            41 / 32 / 34205

The margins are therefore taken out of the top's flow again. The top's
slew misses are left to repair on the routed database, where the
extracted loads are known. The global-route database was overwritten by
a second start of the stage and is not kept; its log is the source of
the figures above.

Clock insertion delay
---------------------

The tree stage read ``clk``'s median register arrival as 849.3 ps,
against the 595 ps that the plan allows across both levels. A report of
one register's clock path on this tree, at SS in ``func_aged`` with the
placement's parasitics, shows where the delay comes from:

.. code-block:: text

        1    2.9   26.9   11.3   11.3 ^ clk (in)
        1    4.3   20.1   25.0   36.3 ^ wire49382/Y (BUFx3_ASAP7_75t_SL)
        ...
        2    5.0   17.8   23.0  195.0 ^ wire49375/Y (BUFx4f_ASAP7_75t_SL)
        1    1.5   10.8   27.3  222.3 ^ delaybuf_40_clk/Y (BUFx12_ASAP7_75t_L)
        ...
        1    0.8   10.1   24.1  492.0 ^ delaybuf_51_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4   10.9   29.1  545.5 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        ...
       11    7.9   18.3   43.1  872.1 ^ clkbuf_leaf_398_clk_regs/Y (BUFx12_ASAP7_75t_L)

============================================== ============
Section of the clock path                      Delay (ps)
============================================== ============
``clk`` port to the tree's root, 8 buffers     195
delay buffers that match the banks' latency    297
register tree, 10 buffers                      380
============================================== ============

The ``clk`` port lies on the die's south edge (143.9 um, 0 um), and the
design repair of the placement buffers the net from there to the root at
the centre of the cross, about 200 um away, as it would any long signal
net. The tree builder then delays the register tree by twelve BUFx12
stages, so that the top's registers meet the banks' registers, whose
clock path inside the bank is 329 to 369 ps at SS (the bank's timing
view). Cutting the insertion delay therefore needs the port's net kept
out of the design repair and built as the tree's trunk, and less latency
in the bank's own tree. Neither was tried in this run.
