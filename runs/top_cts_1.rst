Top clock tree 1: lanes' internal latency against the 5.1 ns limit
==================================================================

The top was taken through its clock tree stage (``make cts-top``) on the routed lane's views,
with the same script as the lane: clusters of 8, a skew bound of 0.25 ns, and root delay chains
on clk_core and clk_cfg ahead of the top's own clock muxes.

The tree builder reported 6,097 clk_core sinks with latencies from 0.761 to 5.736 ns at the
slow corner, the four lane pins being the earliest.

.. code-block:: text

   flow: clk_core at slow, register mean 5.737 ns, latest sink 6.044 ns
   flow: clk_core needs no root delay, register mean 5.737 ns
   flow: clk_cfg root chain of 30 sg13g2_buf_4, 0.123 ns each

Diagnosis
---------

The lane's timing model gives clk_core an inner tree of about 4.9 ns, as the lane was built. The
tree builder reaches the four lane pins in 0.76 ns at the earliest at the slow corner, and balances
the top's own flops against the lanes' flops behind them, so both land at about 5.7 ns. That is
0.6 ns over the 5.1 ns limit on every clk_core flop. clk_cfg, which needs its own chain of 30
stages, then sits 0.8 ns before clk_core although the two are timed as one family.

The lane's 4.9 ns target is counted from its own clk_core pin, while the limit is counted from
the chip's pin. The lane's inner latency therefore has to leave room for the top's way to the
lane pins: about 4.9 ns less 0.76 ns, so about 4.1 ns, or less if the top's way grows once routed.

Decision
--------

The top was not taken further: its clk_core tree can't meet 5.1 ns with the lanes as built. The
lane target is a setting of the lane (``CTS_TARGET_INSERTION``) and needs to be set from the top's
measured way to the lane pins before the next lane build.

Not checked: routing, timing and sign-off of the top.
