Flat timing 2: clock allowances, lane register bus, tie nets
============================================================

The top was routed again after three changes that flat timing 1 and the top's layout sign-off
called for: each lane's register bus registered beside the lane in the top (setup into lane 3's
``reg_addr`` had missed by 0.82 ns), the lanes' clk_core aimed 0.1 ns lower, and the allowances for
growth after the tree cut to what the second routed top showed (0.12 ns on the top's clk_core chain,
0.05 ns at the lane pins). ``make flat-timing`` then gave:

.. code-block:: text

   flat: clk_core at the top's flops 4.825 to 5.006 ns, mean 4.920
   flat: clk_core at the lanes' flops 4.624 to 4.860 ns, mean 4.709
   flat: func  slow clk_core_skew                 0.382   <= 0.7             pass
   flat: func  slow port_registers_min            4.876   >= 4.8             pass
   flat: func  fast hold                         -0.012   >= 0               FAIL
   flat: shift slow hold                         -0.531   >= 0               FAIL
   flat: shift slow removal                      -0.117   >= 0               FAIL
   flat: FAIL, 5 misses

The first pass of this run also counted 2,216 reset pins as untimed. Each was held by a tie cell
behind a chain of up to 19 buffers that repair had strung on the tie net, longer than the 20 steps
that the script followed. The script now follows up to 200 buffers, and every one of the 28,100
such pins traces back to a tie.

=====================================  =====================  =====================
Figure (slow corner unless named)      flat_timing_1          flat_timing_2
=====================================  =====================  =====================
func setup WNS (ns)                    −1.584                 0.021
func hold WNS, fast (ns)               0.036                  −0.012
shift hold WNS, slow (ns)              −1.896                 −0.531
clk_core min / mean / max (ns)         4.799 / 4.915 / 5.124  4.624 / 4.751 / 5.006
clk_core skew, top and lanes (ns)      0.324                  0.382
clk_cfg max (ns)                       4.949                  4.928
fabric and timing-unit registers (ns)  4.855 to 4.995         4.876 to 4.980
clk_rx / clk_tx max (ns)               1.640 / 1.601          1.471 / 1.422
=====================================  =====================  =====================

Open: hold in shift mode into the lanes' scan inputs and removal in shift mode, and 12 ps of
functional hold at the fast corner. The tie-net buffer chains cost area and are left for the next
round. Not checked here: the typical corner.
