Lane route 2: post-route hold repair, first sign-off of the layout
==================================================================

The lane was routed with the post-route repair of the first routed lane in place. The routed
timing was clean at both corners, and the layout checks of sign-off were run on it
(``--only slack,electrical,clocks,placement,routing,antenna``).

.. code-block:: text

   PASS  placement    3 of 3 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  routing      6 of 6 items passed, 195 s
   FAIL  electrical   18 of 19 items passed, 248 s
           fail port_buffers: 88 ports meet logic with no buffer or pad between: clk_scan, dl_ready,
           lane_link_up, lane_running, scan_in[12] and 83 more
   PASS  slack        42 of 42 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 409 s

Sign-off's slack agreed with the flow's routed report within 25 ps (slow setup 0.352 against
0.33 ns, fast hold 0.086 against 0.08 ns). Its clock figures were a clk_core latency of
4.936 ns, a clock skew of 0.567 ns and a port skew of 0.384 ns.

Cause
-----

The flow had no port buffering. Repairs had buffered some ports for fanout or slew, and the
rest met logic directly: outputs driven by their flops, scan inputs and outputs, and the clock
inputs that reach the clock muxes.

Fix
---

The clock tree stage now runs ``buffer_ports`` with ``sg13g2_buf_4`` ahead of the tree. Inputs
under case analysis (``test_mode``), which it leaves out, get a buffer by hand, and so do the
clock inputs once their trees are built (``clk_tx``, ``clk_scan``). The clk_core pin already
drives the first stage of its delay chain.

With the port buffers in, the next routed lane passed all six groups (SIGNOFF PARTIAL, since
the other groups were left out):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 374 s

======================  ===================  ===================
Figure                  Before               After
======================  ===================  ===================
port_buffers            88 ports bare        pass
slow setup WNS (ns)     0.352                0.318
hold WNS (ns)           0.021 (shift, fast)  0.018 (shift, fast)
clock_latency_ns        4.936                4.952
clock_skew_ns           0.567                0.565
port_skew_ns            0.384                0.379
cell area (um2)         1,019,568            1,020,513
utilization             60.7%                60.8%
router violations       0                    0
======================  ===================  ===================

Not checked: drc, lvs, power, ir and the other groups of sign-off were not run.
