Lane clock tree: root delay behind a copy of the clock mux
==========================================================

The root delay of clk_core was moved from the port net to the input of the lane's clock mux,
so that the same script could serve the top, where the clk_core pin also feeds the four lanes.
The routed lane came out with clk_core sinks spread from 1.3 to 22.6 ns.

.. code-block:: text

   flow: clk_core root chain of 166 sg13g2_buf_4, 0.020 ns each
   flow: clk_core at slow, register mean 4.890 ns, latest sink 23.196 ns
   flow: slow setup -20.04 hold -21.78

Cause
-----

The tree builder had copied the clock mux (``clone_1_u_core_mux_u_mux``), and both copies hung
on the clk_core pin. The chain went in ahead of the copy, which drives a small share of the
sinks, so each stage moved the mean by 0.02 ns and the chain grew until the mean reached the
target. No check stopped it, and the database, GDS and views of this run were written.

Fix
---

The tree is now built with ``-no_gate_clones``, so each domain keeps the one clock mux and gate
of its wrapper. The chain starts at the pin and takes every load of the level's own on it (the
blocks on the pin keep their direct way), and the stage fails if the latest sink ends up above
5.1 ns once the chain is in.

======================================  ============  ===========
Figure                                  This run      After fix
======================================  ============  ===========
chain stages                            166           27
clk_core mean at the slow corner (ns)   4.970         4.868
clk_core sink spread, routed (ns)       21.32         0.254
slow setup WNS (ns)                     −20.04        0.33
======================================  ============  ===========

Not checked: sign-off was not run on this database.
