Sign-off, top 2: the top signed off
===================================

``signoff run signoff/fhg_top.toml -j 12 --record`` on top_route_2 with the lanes of lane_route_7,
after the lane's whole run had passed (``signoff_lane_2``). It took 4,623 s, nearly all of it in
the extra DRC decks, which run flat on one thread each. An earlier attempt, started while the
lane's own run was still writing its report, failed power, ir, drc, lvs and levels on the missing
lane report and is not counted.

.. code-block:: text

   PASS  bench        25 of 25 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4623 s
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=323.8 period_ns=8.138 setup_slack_ns=0.10995 hold_slack_ns=0.17433 ...
   SIGNOFF PASS fhg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

====================  ================  ==========
Figure                signoff_top_1     This run
====================  ================  ==========
setup_slack_ns        −0.077            0.110
hold_slack_ns         —                 0.174
power_mw              —                 323.8
IR drop VDD / VSS     —                 0.105 / 0.101 %
mutants (all)         28 of 30          28 of 30
lines / branches      —                 99.1 / 97.2 %
====================  ================  ==========

The deck's report lists one Metal4 minimum-area marker at (4116.48, 1302.9) um, on a via stack
inside lane 2 near its north edge, where the abstract of the lane leaves out a Via3 cut and its
landing. The check does not count it, since the lane is a black box that passed its own DRC; in
the full GDS that stack's Metal4 meets the minimum area. Not judged: density, and the inside of the
kit's SRAM.
