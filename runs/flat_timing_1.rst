Flat timing 1: the routed top with its four lanes
=================================================

``make flat-timing`` times the routed top flat: both levels' routed netlists (the lane linked four
times, ``link_design -hier``), the top's SPEF and the lane's under each instance path, the top's
constraints of each mode with the lane's clock exceptions applied to each instance, one session a
mode and corner. It took 42 s for 766,614 cells.

.. code-block:: text

   flat: func  slow setup                        -1.584   >= 0               FAIL
   flat: func  slow clk_core_max                  5.124   <= 5.1             FAIL
   flat: clk_core at the top's flops 4.826 to 5.045 ns, mean 4.927
   flat: clk_core at the lanes' flops 4.799 to 5.124 ns, mean 4.912
   flat: func  slow untimed_async_pins               16   0                  FAIL
   flat: untimed u_regfile.ar_addr[10]$_DFFE_PP_/RESET_B, driven by rebuffer66/X (sg13g2_buf_1)
   flat: shift slow hold                         -1.896   >= 0               FAIL
   flat: FAIL, 6 misses

The figures below are of the second routed top (`top_cts_2`_).

.. _top_cts_2: top_cts_2.rst

=============================  ===========  ===========  ===========  ===========
Figure                         func slow    func fast    shift slow   shift fast
=============================  ===========  ===========  ===========  ===========
setup WNS (ns)                 −1.584       1.198        3.790        6.656
hold WNS (ns)                  0.087        0.036        −1.896       −0.691
recovery WNS (ns)              0.903        5.184        1.649        5.813
removal WNS (ns)               0.630        0.220        1.096        0.406
untimed asynchronous pins      16           16           not judged   not judged
unannotated driven nets        0            0            0            0
=============================  ===========  ===========  ===========  ===========

Clock figures, func mode at the slow corner, derates off:

==========================================  ======================  ===========
Figure                                      Measured                Limit
==========================================  ======================  ===========
clk_core min / mean / max (ns)              4.799 / 4.915 / 5.124   5.1
clk_core skew, top and lanes (ns)           0.324                   0.7
clk_cfg min / mean / max (ns)               4.898 / 4.925 / 4.949   5.1
clk_core with clk_cfg skew (ns)             0.324                   0.7
clk_rx0-3 max / skew (ns)                   1.640 / 0.057           2.7 / 0.5
clk_tx0-3 max / skew (ns)                   1.601 / 0.093           2.7 / 0.5
fabric and timing-unit port registers (ns)  4.855 to 4.995 (651)    4.8 to 5.1
==========================================  ======================  ===========

The worst func setup paths end inside the lanes, on the first scan flops of their rx and tx chains
(u_lane3/u_uplink.u_demapper.carry_bits[5][15] SCD at -1.572 ns), fed from the top's scan inputs,
whose functional budget counts from an ideal clk_rxN or clk_txN edge; the worst clk_core path is
u_lane3/reg_addr_q[2] at -0.561 ns, across the die from the register file. The shift hold misses
are on the lanes' scan inputs.

Of the flops' asynchronous pins, 17,414 are timed for recovery and removal, 28 (the reset
synchronizers' own) take the chip reset or loss of lock under the set_max_delay bound with hold
cut, and 27,776 are held by tie cells. Sixteen reset pins of u_regfile.ar_addr, fed through
rebuffer66, have no check at all; their source was not traced.

The script was seen to fail on a missing input: with the lane's fast SPEF moved aside,

.. code-block:: text

   Error: flat_timing.tcl, 173 flat: input missing: /work/main/build/fhg_lane/final_fast.spef
   flat: miss: func fast session failed: child process exited abnormally
   flat: miss: func fast setup missing

and make stopped with error 2.

Not checked: the typical corner; the clock figures at the fast corner.
