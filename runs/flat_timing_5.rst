Flat timing 5: the closure layouts
==================================

``make flat-timing`` on the routed lane of ``lane_route_8`` (signed off in ``signoff_lane_4``) and
the routed top of ``top_route_3``, at commit ``a6fe099``, each mode and corner in a session of its
own. It ends in FAIL with three misses, all at the fabric port.

.. code-block:: text

   flat: clk_core at the top's flops 4.439 to 5.075 ns, mean 4.892
   flat: clk_core at the lanes' flops 4.730 to 4.976 ns, mean 4.867
   flat: func  slow setup                        -0.062   >= 0               FAIL
   flat: func  fast hold                         -0.009   >= 0               FAIL
   flat: shift slow hold                         -0.453   >= 0               FAIL
   flat: FAIL, 3 misses

==========================  ============  ==============  =====================
Figure                      Limit         flat_timing_4   This run
==========================  ============  ==============  =====================
clk_core, every flop        at most 5.1   4.597 to 4.935  4.439 to 5.075
clk_core skew               at most 0.7   0.338           0.636
clk_cfg, every flop         at most 5.1   4.951 (max)     4.784 to 4.974
Port registers (651)        4.8 to 5.1    4.775 to 4.914  4.827 to 5.030
clk_rx, clk_tx insertion    at most 2.7   1.504, 1.431    1.369, 1.512
clk_rx, clk_tx skew         at most 0.5   0.074           0.065, 0.068
Setup, func, slow           at least 0    +0.106          −0.062 (m_axis_tdata[29])
Hold, func, fast            at least 0    +0.054          −0.009 (m_axis_tdata[56])
Hold, shift, slow           at least 0    +0.222          −0.453 (s_axis_tlast)
Hold, shift, fast           at least 0    +0.042          +0.058
Recovery, removal           at least 0    pass            +0.664, +0.172 (worst)
==========================  ============  ==============  =====================

The port register window, the item that flat_timing_4 missed, now passes: the clock trim put
the registers at 4.827 to 5.030 ns. The three misses come from the top's own tree, which spreads
its flops over 0.64 ns after routing (0.25 ns before), with the fabric ports timed from the mean
arrival over all registers: output flops of the packetizer's slice launch late, and the input
slice's flops capture late in shift mode. They stand in ``signoff/pending`` under
``flat_timing``. Scan shift through every chain passed on the same netlists (``make
scan-sim-lane``, 19 chains; ``make scan-sim-top``, 92 chains), and so did the four-state check
(``make xcheck``, 678 cycles).
