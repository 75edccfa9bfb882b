Sign-off, lane 3: one DRC marker at the lane's new outline
===========================================================

``signoff run signoff/fhg_lane.toml -j 8 --record`` on the first lane at its outline as placed
(``lane_route_8``, before the Metal1 strip), with the closure RTL. It took about 29 minutes and
ended in SIGNOFF FAIL on DRC alone; every other check passed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1749 s
         fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider
         than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (688.16, 327.42) in fhg_lane
   figures: ... power_mw=63.618 period_ns=8.138 setup_slack_ns=0.28305 hold_slack_ns=0.091464 ...
   SIGNOFF FAIL fhg_lane (not signed off): 28 passed; failed: drc

The marker lies at the top right corner of ``u_jbuf0``, whose pins face up. The routed DEF shows
net ``net15719`` (a hold buffer to ``u_jbuf0`` ``A_BM[31]``) running on Metal1 along the macro's
edge at y = 327.18 um, 0.19 um from the macro's own Metal1. The router keeps the LEF's spacing,
which has no rule for wide lines. The fix, a Metal1 obstruction over each SRAM pin edge, is
described in ``lane_route_8``; the next run is ``signoff_lane_4``.
