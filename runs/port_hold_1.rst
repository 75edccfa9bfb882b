Shift hold at the top's outputs
===============================

Release 1.1's top passed sign-off, and flat timing of the top with its four lanes missed
scan-shift hold at the fast corner by 0.097 ns. The clock side had been tried three times
(``top_tree_1``). This record covers the data path: five layouts of the top on release 1.1's
lane, ``top_route_12`` to ``top_route_16``, built with ``make route-top THREADS=4`` and judged
with ``make flat-timing``. The lane's ``final.def`` stayed ``e9b4d1b5...`` throughout.

The paths
---------

The flat timing run on release 1.1's layout (``top_route_8``) lists 158 endpoints within 0.03 ns
of a hold miss in shift mode at the fast corner, 123 of them missing. Every one is an output.
``runs/port_hold_1_before.csv`` gives each endpoint with its startpoint and the functional setup
slack of the same path at the slow corner (flat timing's path table, written by
``flow/flat_timing.tcl``).

=================  =========  =======  =================  =========================
Outputs            Listed     Missing  Worst hold (fast)  Least functional setup
=================  =========  =======  =================  =========================
``m_axis_tdata``   119        97       −0.092 ns          +0.871 ns
``m_axis_tkeep``   15         6        −0.049 ns          +1.044 ns
``m_axis_tlast``,  2          0        +0.006 ns          +1.120 ns
``m_axis_tvalid``
``phy1_tx_data``,  17         17       −0.097 ns          +1.601 ns
``phy1_tx_k``
``scan_out``       5          3        −0.038 ns          +4.273 ns
=================  =========  =======  =================  =========================

The ``m_axis`` outputs are short paths: a port register beside the edge, its port buffer and
the pin. The lane 1 PHY outputs come from lane registers over the lane's pin, lane 1's clk_scan
pin being the earliest of the four (0.968 ns at the fast corner against 1.167 to 1.241 ns).
No path in the list is short of functional setup, so the setup guard was never expected to bind.

Cause
-----

The shift-mode constraints take every port budget against the register nearest the mean clk_scan
arrival of the registers that a session sees (``at_mean_arrival``). At the top the lanes are
models and no sinks, so the flow's sessions and sign-off take a top register (1.766 to 1.795 ns
at the fast corner); flat timing sees the lanes' registers, three quarters of the design, and
takes one of them (1.908 ns). The shift hold and shift repair stages therefore saw the outputs
with 0.1 ns more hold than flat timing, and padded none of them. A second effect hid the miss
further: the reference register shares most of its clock tree with the launching port register,
and one reference taken in a session of both corners gave the ``m_axis`` outputs 0.108 ns of
reconvergence credit, which a lane register does not get.

Fix
---

The flow now takes the outputs' shift hold against the lanes' registers' mean arrival: the lane
pins' clk_scan arrival plus the latency in the lane's views (1.874 ns fast, 4.309 ns slow on the
final layout), as an output delay with no reference pin and so with no reconvergence credit.

- The shift hold stage (placement) sets that requirement at the fast corner, keeping
  ``PORT_HOLD_PLACED_MARGIN`` (0.05 ns), and bounds each output's shift setup at the slow corner
  to the same path's functional setup as flat timing reads it, less ``PORT_HOLD_PLACED_GUARD``
  (0.9 ns), so that its hold buffers cannot take more (``flow/port_budget.tcl``).
- A new port hold stage on the routed top (``flow/port_hold.tcl``) times every output at each
  corner in a session of its own, pads any output short of ``PORT_HOLD_MARGIN`` (0.03 ns) with a
  delay cell ahead of its port buffer, chosen from ``PORT_HOLD_CELLS`` where the path keeps
  ``PORT_HOLD_SETUP_GUARD`` (0.1 ns) of functional setup, legalizes the new cells with every placed
  cell held in place, routes only the touched nets, and fails naming the port where the guard
  refuses a pad, or where a routed output keeps less than ``PORT_HOLD_ROUTED_FLOOR`` (0.01 ns).
  It writes ``build/fhg_top/port_hold.csv``.

Layouts
-------

``top_route_12``
  The port hold stage alone, on the routed top. It padded 158 outputs, but the rows beside the
  ``m_axis`` pins next to the flow context SRAM hold almost no free sites, so legalization put
  126 pads more than 20 um from their port buffers (up to 113 um). The detailed router moved
  neighbouring wires round the new ones: ``s_axis_tkeep[2]``'s 1.5 mm net, driven by a
  ``buf_1``, grew from 0.180 to 0.221 pF and the flow's routed setup fell from +0.02 to
  −0.161 ns. Flat timing was not run.
``top_route_13``
  The requirement at placement as well, with no functional bound. Flat timing passed (shift hold
  +0.062 ns), and sign-off's slack group read +0.082 ns setup and +0.143 ns hold, but a
  ``dlygate4sd3`` on ``m_axis_tdata[92]`` left flat functional setup at +0.064 ns, under the
  guard.
``top_route_14``
  The functional bound at placement with a 0.5 ns guard. The bound read the report's external
  delay with the wrong sign and so relaxed the outputs, and flat functional setup fell to
  −0.089 ns at ``m_axis_tdata[29]``, whose port buffer the repair had made a ``dlygate4sd3``.
``top_route_15``
  The sign put right, still a 0.5 ns guard: flat functional setup −0.046 ns at
  ``m_axis_tdata[78]``. Its placement estimate had given the path 1.125 ns; the routed path took
  0.44 ns more than the estimate for its pads and wires.
``top_route_16``
  A 0.9 ns guard at placement. The shift hold stage inserted 389 hold buffers in all and left a
  few outputs short of its margin; the port hold stage padded one output on the routed top
  (``m_axis_tdata[45]``, a ``buf_1`` placed 7.6 um from its aim, fast hold −0.003 to +0.040 ns,
  functional setup +1.073 to +0.957 ns). No pad was refused. This is release 1.2's layout.

Before and after
----------------

==========================================  ======================  ======================
Figure                                      top_route_8 (1.1)       top_route_16
==========================================  ======================  ======================
Flat shift hold, fast corner                −0.097 ns               +0.047 ns
Flat shift hold, slow corner                +0.118 ns               +0.231 ns
Flat shift endpoints under +0.03 ns (fast)  158                     0
Flat functional setup, slow corner          +0.090 ns               +0.090 ns
Flat functional hold, fast corner           +0.087 ns               +0.096 ns
Sign-off setup, hold (slack group)          +0.04651, +0.1664 ns    +0.10731, +0.1741 ns
Flow's routed functional setup, slow        +0.02 ns                +0.09 ns
Pads by the port hold stage                 —                       1
==========================================  ======================  ======================

.. code-block:: text

   flat: func  slow setup                         0.090   >= 0               pass
   flat: func  fast hold                          0.096   >= 0               pass
   flat: shift slow hold                          0.231   >= 0               pass
   flat: shift fast hold                          0.047   >= 0               pass
   flat: PASS
   flow: 1 outputs padded with 1 cells
   flow: routed shift hold at the outputs against the lanes' registers, fast corner: worst +0.040 ns at m_axis_tdata[45]
   flow: routed shift hold at the outputs against the lanes' registers, slow corner: worst +0.360 ns at phy0_tx_data[7]

The sign-off figures of ``top_route_16`` come from ``signoff run --only slack,clocks,electrical``
(3 passed) and from the recorded run in ``runs/signoff.csv``; routing, DRC, LVS and antenna were
left to the release run (``release_1.2``). Sign-off's own worst setup path was not read for this
record.

The stage's refusal was seen once on a bad input: with ``PORT_HOLD_SETUP_GUARD`` raised to
5.0 ns in a copy of the flow, the stage on ``top_route_16``'s shift repair database stopped with
exit status 1.

.. code-block:: text

   flow: m_axis_tdata[45] needs hold (-0.003 ns fast) that two cells do not give or the setup guard refuses (functional setup 1.0733765344418487 ns)
   Error: port_hold.tcl, 222 flow: the setup guard refused pads that hold needs at m_axis_tdata[45]

Open
----

- The functional reference that the stages use is the design's registers' mean clk_core
  arrival with no reconvergence credit; on ``top_route_16`` it read the outputs about 0.1 ns
  below flat timing, which only makes the guard stricter.
- The placement guard of 0.9 ns stands on two layouts' difference between estimated and routed
  ``m_axis`` paths; a layout whose port paths lengthen more would leave more to the routed stage.
- The shift hold stage's repair reports that it could not bring every hold check within its
  margin: the outputs whose bound allows no pad. The routed stage's figures above are the check
  on them.
- A routing detour on an unrelated net, as in ``top_route_12``, is not guarded by the stage; the
  routed timing report and sign-off are.
