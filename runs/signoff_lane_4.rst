Sign-off, lane 4: the lane at its outline as placed, signed off
===============================================================

``signoff run signoff/fhg_lane.toml -j 8 --record`` on the lane of ``lane_route_8`` with the Metal1
strip at the SRAM pin edges, built at commit ``5bd6e56``. The next commit keeps the strip at
the lane's SRAMs only and leaves the lane unchanged. It took 1,968 s and wrote the lane's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 75 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  routing      6 of 6 items passed, 343 s
   PASS  power        6 of 6 items passed, 426 s
   PASS  lvs          10 of 10 items passed, 775 s
   PASS  rtl          7 of 7 items passed, 874 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1960 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=47066 die_area_um2=2.7939e+06 ... power_mw=63.61 period_ns=8.138
            setup_slack_ns=0.27197 hold_slack_ns=0.090973 ...
   SIGNOFF PASS fhg_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check notes that density was not checked and that the kit's SRAMs are black boxes inside DRC.

====================  ================  ================
Figure                signoff_lane_2    This run
====================  ================  ================
synth_cells           47,103            47,066
die_area_um2          2.46 mm²          2.794 mm² (goal at most 2.86)
setup_slack_ns        +0.377            +0.272
hold_slack_ns         +0.096            +0.091
power_mw              65.97             63.61
IR drop, worst rail   0.101 %           0.069 % (VSS)
lines, branches       99.5 %, 98.7 %    99.6 %, 98.8 %
mutants               26 of 30, 17/20   27 of 30, 19/20
====================  ================  ================

The gate-level bench, on the synthesized and the routed netlists, gives the same restart figures
as the RTL: lanes 0 to 3 resume their uplink 37.27, 24.52, 11.51 and 71.55 us and their playout
35.84, 21.77, 7.48 and 66.20 us after word lock.
