Flat timing 6: the layouts of top route 4
=========================================

``make flat-timing`` on the routed lane of ``lane_route_8`` and the last top of ``top_route_4``,
both built from commit ``fe4882b``, each mode and corner in a session of its own. From that commit the script reads both levels' parasitics
before the constraints: the port budgets take the register at the mean routed clock arrival as
their reference, and read first, the constraints had picked that register on arrivals without
wires. It ends in FAIL with four misses.

.. code-block:: text

   flat: clk_core at the top's flops 4.683 to 5.135 ns, mean 4.912
   flat: clk_core at the lanes' flops 4.718 to 4.919 ns, mean 4.819
   flat: func  slow clk_core_max                  5.135   <= 5.1             FAIL
   flat: func  slow port_registers_min            4.781   >= 4.8             FAIL
   flat: func  slow port_registers_outside            1   0                  FAIL
   flat: shift fast hold                         -0.105   >= 0               FAIL
   flat: FAIL, 4 misses

==========================  ============  ==============  =====================
Figure                      Limit         flat_timing_5   This run
==========================  ============  ==============  =====================
clk_core, every flop        at most 5.1   4.439 to 5.075  4.683 to 5.135
clk_core skew               at most 0.7   0.636           0.452
clk_cfg, every flop         at most 5.1   4.784 to 4.974  4.854 to 4.939
Port registers (651)        4.8 to 5.1    4.827 to 5.030  4.781 to 5.096 (1 out)
clk_rx, clk_tx insertion    at most 2.7   1.369, 1.512    1.369, 1.512
clk_rx, clk_tx skew         at most 0.5   0.065, 0.068    0.065, 0.068
Setup, func, slow           at least 0    −0.062          +0.097
Hold, func, fast            at least 0    −0.009          +0.011
Hold, func, slow            at least 0    pass            +0.231
Hold, shift, slow           at least 0    −0.453          +0.117
Hold, shift, fast           at least 0    +0.058          −0.105 (m_axis_tdata[30])
Recovery, removal           at least 0    pass            +0.256, +0.172 (worst)
==========================  ============  ==============  =====================

Functional setup and hold now pass in flat timing, and so does scan-shift hold at the slow
corner. The four misses stand in ``signoff/pending`` under ``flat_timing``:

- The top's own tree spreads its flops over 0.45 ns after routing (the lanes' over 0.20 ns), and
  the trim that centres the port registers moves the whole tree: the latest flop lands at
  5.135 ns and one port register at 4.781 ns.
- In shift mode the shift repair matches the top's registers to the lanes' mean ``clk_scan``
  arrival at the slow corner. At the fast corner the top's delay chains shrink less than the
  lanes' trees, and the packetizer's output slice takes ``clk_scan`` 0.39 ns before the lanes'
  mean there (1.547 against 1.934 ns), so the ``m_axis`` outputs, timed from that mean, miss
  hold by 0.105 ns. Moving the top's registers later would take the slow corner's input hold
  (+0.117 ns) below zero; a delay at those outputs would spend the functional setup of
  ``m_axis``, the top's tightest.
