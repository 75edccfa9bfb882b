Flat timing 3: the top with each lane's downlink registered beside it
=====================================================================

The top was routed once more after its whole sign-off run found setup missed by 0.34 ns from the
depacketizer's shared data flops to lane 0's pins and three bit-mask pins of the flow context SRAM
over their slew limit. Each lane now takes its downlink stream from a register stage of its own,
and the top's tie nets are kept from repair. The lane's layout came out unchanged (same DEF and
GDS as the lane's whole sign-off run). ``make flat-timing``:

.. code-block:: text

   flat: clk_core at the top's flops 4.900 to 5.059 ns, mean 4.986
   flat: clk_core at the lanes' flops 4.632 to 4.808 ns, mean 4.731
   flat: func  slow setup                         0.003   >= 0               pass
   flat: func  fast hold                         -0.039   >= 0               FAIL
   flat: FAIL, 5 misses

===================================  =====================  =====================
Figure (slow corner unless named)    flat_timing_2          flat_timing_3
===================================  =====================  =====================
func setup WNS (ns)                  0.021                  0.003
func hold WNS, fast (ns)             −0.012                 −0.039
shift hold WNS, slow / fast (ns)     −0.531 / −0.237        −0.557 / −0.226
shift removal WNS, slow / fast (ns)  −0.117 / −0.087        −0.143 / −0.077
clk_core min / mean / max (ns)       4.624 / 4.751 / 5.006  4.632 / 4.786 / 5.059
clk_core skew (ns)                   0.382                  0.427
clk_cfg max (ns)                     4.928                  5.038
fabric and timing-unit registers     4.876 to 4.980         4.906 to 5.059
clk_rx / clk_tx max (ns)             1.471 / 1.422          1.471 / 1.422
===================================  =====================  =====================

Open: the same five misses, hold and removal in scan shift and 39 ps of functional hold at the
fast corner; the top's own flops now sit 0.04 ns under the 5.1 ns limit at their latest. Not
checked: the typical corner.
