Sign-off, lane 1: first whole run of the lane
=============================================

``signoff run signoff/fhg_lane.toml -j 6`` on the routed lane of flat_timing_2 and flat_timing_3
(the lane's DEF and GDS are the same in both), with the bench as committed after the random-start
fix. It took 1,762 s; DRC was the longest check.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 10 of 9838 registers' next states differ from the RTL: u_downlink.u_depth_ctrl.trim_valid, u_regs.depth_loop[0], ...
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed
   figures: ... power_mw=65.979 period_ns=8.138 setup_slack_ns=0.39842 hold_slack_ns=0.086113 ...
   SIGNOFF FAIL fhg_lane (not signed off): 26 passed; failed: mutants, rtl, record

An earlier exploratory run (on the first routed lane, before the reset-synchronizer and tie
changes) had failed DRC on one Metal1 spacing marker beside ``u_jbuf1``'s top edge (M1.e, 0.19 um
against 0.22 um); this layout has none.

Cause and next steps
--------------------

- rtl: the routed netlist and the check's reading of the RTL disagree on the depth-loop enable
  registers and on the trim request that follows from them. Equivalence with the synthesized
  netlist passes, and the bench passes on both netlists from random starts, so the difference
  lies in how synthesis and the check read that part of the register block. It is not yet
  diagnosed.
- mutants: the lane's own draw differs from the top's (which catches 28 of 30); the eight
  survivors are listed in ``signoff/pending``.
- record: ``runs/signoff.csv`` is written by a run with ``--record`` once the lane's checks pass.

====================  ==========
Figure                This run
====================  ==========
synth_cells           47,103
cell_area_um2         1,015,200
setup_slack_ns        0.398
hold_slack_ns         0.086
power_mw              65.98
bench_lane_iq_mbps    1843.2
====================  ==========
