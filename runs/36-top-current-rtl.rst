===========================
Run 36: Top, Current RTL
===========================

The current RTL, with the order and commit changes of runs 33 to 35 and
the ingress slot gates' registered enable, was built from synthesis in a
build folder of its own against run 28's routed bank views (``make
top-place top-timing top-cts``, four threads, commit ca3fe1f for the
RTL and flow).

Placement
---------

``runs/pictures/top_run36.png`` shows the placement: the order unit's
cells in its fence along the spine, the register files at the fence's
ends, and the ingress and commit units in the cross's arms.

Timed alone at SS in ``func_aged`` with ideal clocks (``make
top-timing``), the placed top reads -33.8 ps of setup slack and -48.3 ps
in all over two endpoints, both in the order unit's pick into
``candidate_any`` from the ``updating`` registers, and +18.9 ps of hold.

========================== ============ ============ ============
Figure                     Run 30       Run 34       Run 36
========================== ============ ============ ============
RTL                        run 26       order and    run 34 and
                                        commit       ingress gates
placed WNS (ps)            -205.5       -17.4        -33.8
placed TNS (ps)            -75,196.8    -54.1        -48.3
placed hold (ps)           +18.7        +18.9        +18.9
standard-cell area (um2)   14,070       13,884       13,941
========================== ============ ============ ============

Ten rounds of global routing of this placement (``make top-congestion``,
run in the course of run 39) left 505 overflows, at the channel's mouths.

The two placements of the current order and commit RTL (runs 34 and 36)
differ by 16 ps at the worst endpoint, within the spread seen between
runs 29 and 30, and both lie inside the -55 ps target.

Tree stage
----------

The tree stage (``make top-cts``) hung cfg_clk's gate on
``clknet_2_1_0_clk_regs``, 17.4 ps from clk's median, and moved the 32
lockup latches behind the banks onto their banks' clock nets. Its setup
repair started at -149.9 ps over 532 endpoints, led by
``u_config.page_low[17]``, and went slowly beside run 31's detailed
route: after 200 iterations in about 75 minutes it stood at -108.1 ps
over 258 endpoints, led by the order unit's pick into
``candidate_any[56]``, the placement's worst path, where the clock tree
adds about 75 ps of skew. The run was stopped there at the end of the
working session, so this run has no tree-stage database and no hold
figure.

.. code-block:: text

       0* | ... | -149.935 |   -22345.3 |   -14987.6 |    532 | u_config.page_low\[17\]$_SDFFE_PN0P_/D
     200+ | ... | -108.064 |   -20714.0 |    -3261.4 |    258 | u_order/candidate_any\[56\]$_SDFF_PN0_/D
