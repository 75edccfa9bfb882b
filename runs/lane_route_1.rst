Lane route 1: first routed lane
===============================

The lane was taken from its placed database through the clock tree, global and detailed
routing for the first time (``make route-lane``), with hold repaired after the tree and after
global routing at a margin of 0.1 ns, at the slow and fast corners.

Clock tree
----------

The tree builder, with clusters of 8 and a skew bound of 0.25 ns, gave a clk_core tree of
1.72 ns mean register arrival at the slow corner (994 buffers, depth 7 to 9). A chain of
``sg13g2_buf_4`` between the clk_core pin and the lane's clock mux then adds the rest of the
4.9 ns. A first version sized the chain by the latest sink as the timer reports it, derates
included, and stopped at 25 stages with a mean of 4.80 ns. The chain is now sized by the mean
register arrival, with the latest sink held under 5.05 ns once the 5% late derate is taken out.

.. code-block:: text

   flow: clk_core root chain of 25 sg13g2_buf_4, 0.130 ns each
   flow: clk_core at slow, register mean 4.803 ns, latest sink 5.074 ns
   flow: clk_core root chain of 26 sg13g2_buf_4, 0.123 ns each
   flow: clk_core at slow, register mean 4.924 ns, latest sink 5.201 ns

Routing
-------

Global routing, with the capacity of Metal2 cut by 65%, Metal3 by 50% and Metal4 and Metal5 by
15%, and the tracks moved onto the cells' pin grid (0.48 um columns, 0.42 um rows), ended with
no overflow. The fullest layer was Metal2 at 46%, and the tightest gcell area reached 86%.
Detailed routing took 19 s on 4 threads and left no violation. It cured 116 antenna violations.

The routed timing, with the extracted capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one, showed hold misses that the estimates before routing had not:

.. code-block:: text

   reg_wdata_q[21]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    4.967    4.860   -0.107 (VIOLATED)
   u_regs.map_start[6][3]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    4.946    4.875   -0.071 (VIOLATED)

These are scan hops between flops on the always-on and gated clk_core branches. The routed clock
wires moved their skew by more than the 0.1 ns kept in hand.

Fix
---

The detailed route stage now extracts each corner's parasitics after the first route, repairs
setup and hold on them (hold margin 0.05 ns), legalizes and routes the changed nets again.

======================  ===========  ===========
Figure                  Before       After
======================  ===========  ===========
slow setup WNS (ns)     0.33         0.33
slow hold WNS (ns)      −0.11        0.23
fast hold WNS (ns)      −0.08        0.08
shift hold, fast (ns)   −0.02        0.02
router violations       0            0
======================  ===========  ===========

Not checked: sign-off was not run on this database.
