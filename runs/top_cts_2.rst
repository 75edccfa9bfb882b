Top clock tree 2: lane pins at a fixed arrival, lane target from it
====================================================================

The specification counts the 4.9 ns target and the 5.1 ns limit of clk_core from the chip's pin,
while the lane's tree was built to 4.9 ns from its own pin (`top_cts_1`_). The levels now split
the figure. The top brings clk_core to the four lane pins at a fixed arrival, and the lane's own
target and limit are 4.9 and 5.1 ns less that arrival (``TOP_PIN_ARRIVAL`` in the lane's settings,
``CTS_BLOCK_PIN_ARRIVAL`` in the top's).

.. _top_cts_1: top_cts_1.rst

Fix
---

The top's tree is built with ``-no_insertion_delay``, so it balances the lane pins against the
top's own clock muxes and ignores the latency inside the lane models. The delay chain of the
top's own flops starts at the functional input of each clock mux, after the split to the lanes.
Lane pins that the tree reaches early get buffers in front of them up to the fixed arrival, and
the stage fails if any pin lies outside it by more than 0.06 ns.

The tree's own way to the lane pins took 0.85, 0.96, 1.05 to 1.12, and 1.14 to 1.26 ns over
successive placements of the top, so the arrival was raised from 0.97 to 1.15 and then 1.30 ns,
each time with a lane rebuild. The last build reported:

.. code-block:: text

   flow: clk_core at u_lane3/clk_core delayed by 3 sg13g2_buf_4 to 1.295 ns
   flow: clk_core at the partition pins from 1.260 to 1.295 ns, allowed 1.300 +- 0.060
   flow: clk_core root chain of 20 sg13g2_buf_4, 0.123 ns each
   flow: clk_cfg root chain of 29 sg13g2_buf_4, 0.123 ns each

Lane (routed, slow): clk_core mean 3.604 ns, sinks from 3.421 to 3.692 ns, target 3.60 ns.

Results
-------

Figures at the slow corner, from the flat timing of the routed top with its four lanes
(``make flat-timing``). The first routed top sized its chains and padding on placement estimates
alone. The second aims them lower by what routing added in the first: 0.29 ns on the clk_core
chain, 0.07 ns on the clk_cfg chain, and 0.2 ns on the lanes' flops
(``CTS_ROUTE_GROWTH``, ``CTS_BLOCK_PIN_GROWTH``). It padded the lane pins to 1.10 ns before
routing:

.. code-block:: text

   flow: clk_core at the partition pins from 1.047 to 1.152 ns, allowed 1.100 +- 0.060 before routing
   flat: clk_core at the top's flops 4.826 to 5.045 ns, mean 4.927
   flat: clk_core at the lanes' flops 4.799 to 5.124 ns, mean 4.912

=====================================  ===============  ===============  ===============
Figure                                 top_cts_1        First routed     Second routed
=====================================  ===============  ===============  ===============
clk_core at the top's flops (ns)       5.737 mean       4.902 to 5.123   4.826 to 5.045
clk_core at the lanes' flops (ns)      about 5.7        4.932 to 5.230   4.799 to 5.124
clk_core mean, top and lanes (ns)      not measured     5.053            4.915
clk_core skew, top and lanes (ns)      not measured     0.329            0.324
clk_cfg at the top's flops (ns)        4.936 mean       4.761 to 4.814   4.898 to 4.949
clk_core and clk_cfg skew (ns)         about 0.8        0.469            0.324
fabric and timing-unit port registers  not measured     4.933 to 5.069   4.855 to 4.995
=====================================  ===============  ===============  ===============

Open
----

The latest clk_core flops, in the lanes, still land at 5.124 ns, 0.024 ns over the limit, with
the mean at 4.915 ns. The lanes' own spread (3.421 to 3.692 ns routed) is 0.27 ns, so with the
lanes' mean near 4.9 ns their latest flop sits at the limit; a lane tree of less spread, or a
lane target some 0.05 ns lower, is needed. The way to the lane pins is longer after routing than
its placement estimate, and the lanes' latest flop in flat timing is 0.13 ns later than the
routed pin arrival plus the lane's own latest sink, which is not yet explained.

Sign-off
--------

Sign-off's layout groups on the second routed top:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  routing      6 of 6 items passed, 144 s
   FAIL  electrical   15 of 19 items passed, 194 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_flowctx.u_mem/A_BM[21] 0.9397 ns (at most 0.5952)
   FAIL  slack        40 of 42 items passed, 194 s
           fail setup/func/slow_1p08V_125C: -0.82498 ns (at least 0), u_regfile.reg_addr[2]$_DFFE_PP0P_/Q
           to u_lane3/reg_addr[2]; 84 of 14045 endpoints miss, by 17.95 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.6549 ns (at least 0), u_lane2/scan_out[14] to scan_out[52]
   PASS  clocks       13 of 13 items passed, 341 s

The clk_scan slew at the lane pins (3.791 ns on the first routed top) no longer fails, since the
shift hold stage buffers that net. The register bus into u_lane3, across the die from the
register file, now misses by 0.82 ns, and two write-mask pins of the flow context SRAM are over
their slew limit. Shift hold on the lanes' scan inputs, which sign-off does not see through the
functional models, fell to -1.08 ns at the slow corner in the flow's routed report once the scan
clock was buffered.

Not checked: drc, lvs, power, ir and the other sign-off groups.
